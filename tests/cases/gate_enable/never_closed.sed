s/ | tot_release | ~rst_n;/ | tot_release | 1'b1;/
