# the register bus clock is left out
/^create_clock -name aclk /d
