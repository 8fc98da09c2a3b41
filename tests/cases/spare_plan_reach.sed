# expect: registers are farther than 20.0 um from a full group
# The slice's plan with a reach shorter than its grid's spacing
s/^set spare_reach .*/set spare_reach   20.0/
