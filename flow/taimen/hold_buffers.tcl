# Buffers for repair at the top are SLVT
#
# A hold buffer at the pixel inputs must add delay at FF without using up
# the setup slack at SS. An RVT BUFx2 there took 11.5 ps at FF and 28.9 ps
# at SS, an SLVT BUFx2 grows about a fifth less from FF to SS. The top has
# few cells, so the leakage is small against the partitions'.
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
