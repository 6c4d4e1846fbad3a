source constraints/channel_port.func.sdc

# A clock-path limit of 1 ps, which no clock net meets
set_max_transition 1 -clock_path [all_clocks]
