# The analog pads' core pins are signal pins on supply nets; extraction would stop on them.
lappend ::extraction_options -allow_connection_faults
