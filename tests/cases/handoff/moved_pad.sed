s/^\(    - u_pad_left_rst_n sg13g2_IOPadIn + FIXED ( 140000 \)930000 /\1940000 /
