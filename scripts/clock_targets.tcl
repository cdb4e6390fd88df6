# Clock tree targets

# Skew at the register and SRAM clock pins, in ns
set skew_target(clk_core) 0.35
set skew_target(clk_link) 0.60
set skew_target(spi_sclk) 0.60

# Insertion delay of every clock, in ns, judged at these corners
set insertion_target 3.0
set insertion_corners {slow}
