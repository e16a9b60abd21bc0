# every top port on the west edge
set_io_pin_constraint -region left:* -pin_names [get_ports *]
