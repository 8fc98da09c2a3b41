# expect: FAIL spare_g07_nand2_1 moved from
# One spare gate of the routed slice set at the core's west edge
/^    - spare_g07_nand2_1 /s/+ FIXED ( [0-9]* /+ FIXED ( 1080 /
