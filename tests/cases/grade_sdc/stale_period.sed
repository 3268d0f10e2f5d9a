s/^set core_period 6\.25$/set core_period 6.4/
