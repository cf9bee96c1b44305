# Router settings of the top

source tools/hooks/router.tcl

# Leave wires over the lanes to the timing repairs
# Unasked, the router buffers every net into or over a hardened block for crosstalk, which no limit of the
# specification asks for. At the top that took about 16,000 buffers in one global route.
set_signoff_parts -noise_cures 0

# Keep a buffer of its own at every port, which sign-off asks for
set_opt_config -keep_port_buffers 1
