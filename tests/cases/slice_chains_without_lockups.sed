# The slice's chain report without its lockup latches; the top's floorplan check must then
# find each chain leaving a slice without one
/	lockup	/d
