s/ | read_wait | tot_release/ | tot_release/
