/-max -add_delay \[get_ports {all_done}\]/ s/^set_input_delay [0-9.]* /set_input_delay 5.713600 /
