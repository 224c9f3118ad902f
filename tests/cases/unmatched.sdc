# Faults for make check-flow-fails, read after the func constraints: a
# constraint that names nothing and an output left without its delay.
set_false_path -from [get_pins u_no_such_cell/Q]
unset_output_delay -clock spi_sck [get_ports spi_miso]
