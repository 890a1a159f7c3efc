# laypnr: every port keeps a buffer of its own, since sign-off wants one at each
# port that switches and repair would otherwise take out those that do not pay
set_opt_config -keep_port_buffers 1
