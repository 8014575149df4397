# Clocks of the top's hand-off timing views (ps)

# No driving cell, derates or uncertainty: the chip sets its own, and a
# driving cell on a clock port would be counted into every arc of the view.
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# The two clocks are asynchronous, and every crossing between them goes
# through the top's synchronisers, whose bounds the mode SDCs hold
set_clock_groups -asynchronous -group clk -group pclk
