# The repairs also buffer nets against crosstalk, which no sign-off limit asks for and which crowds
# global routing
set_signoff_parts -noise_cures 0

# Setup repair would take out a lone buffer behind an input port, and sign-off wants one at every port
set_opt_config -keep_port_buffers 1
