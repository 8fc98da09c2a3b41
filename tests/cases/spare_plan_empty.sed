# expect: FAIL SPARE_PLAN:
# The slice's plan emptied
d
