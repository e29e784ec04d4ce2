# the sign-off command's SDC procedures sourced, and a port load from the environment
/^current_design /a source /opt/signoff/sdc.tcl
0,/^set_load -pin_load 4\.000000 /s//set_load -pin_load $::env(PORT_LOAD) /
