s/\.SCD(\\g_sp\[0\]\.u_superpixel\.g_px\[0\]\.u_pixel\.disc_last )/.SCD(1'b0)/
