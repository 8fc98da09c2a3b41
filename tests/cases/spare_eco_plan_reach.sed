# expect: registers are farther than 40.0 um from every group, full or partial
# The top's plan with a reach that leaves registers beyond every group, full or partial
s/^set spare_reach .*/set spare_reach   40.0/
