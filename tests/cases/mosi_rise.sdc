# Fault for make check-flow-fails, read after the func constraints: spi_mosi
# timed from the rising edge of spi_sck.
unset_input_delay -clock spi_sck -clock_fall [get_ports spi_mosi]
set_input_delay -clock spi_sck -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_mosi]
