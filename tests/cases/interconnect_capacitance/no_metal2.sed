/^CONDUCTOR Metal2 /,$d
