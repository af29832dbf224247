#-------------------------------------------------------------------------------
# model_port_not_reset.sed
# Memory port left out of mrst_n
#-------------------------------------------------------------------------------
# model: fill_link
# expect: ownership: one line on the link
s/^\(  PORT_RESET *\): true;/\1: false;/
