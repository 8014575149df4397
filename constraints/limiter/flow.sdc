# Limiter, constraints of the physical flow

# The functional mode with test_mode, scan_en and the collar selects left
# free, so that repair also sees the shift and MBIST paths (hold above all)
set clock_period 888.9
source constraints/limiter/clock.sdc
source constraints/limiter/ports.sdc
