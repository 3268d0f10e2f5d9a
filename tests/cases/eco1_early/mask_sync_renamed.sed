s/\<u_mask_sync\>/u_mask_synchronizer/
