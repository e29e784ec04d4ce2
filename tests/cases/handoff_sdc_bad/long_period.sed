# both clocks 0.45% slow, still aligned
s/^create_clock -name clk -period 1111\.000000 /create_clock -name clk -period 1116.000000 /
s/^create_clock -name aclk -period 2222\.000000 /create_clock -name aclk -period 2232.000000 /
