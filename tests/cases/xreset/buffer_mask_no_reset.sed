# The buffer mask register loses its reset value.
/^      buffer_mask <= '0;$/d
