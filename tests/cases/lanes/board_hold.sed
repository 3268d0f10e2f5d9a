s/-min -1.0 \[get_ports {lane_data\[\*\]}\]/-min -6.0 [get_ports {lane_data[*]}]/
