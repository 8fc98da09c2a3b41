# core clock at 900 ps in place of 943 ps
s/^create_clock -name clk -period 943\.000000 /create_clock -name clk -period 900.000000 /
