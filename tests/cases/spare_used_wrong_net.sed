# expect: FAIL input B2 of spare_g07_ao22_0 is on net _07443_, SPARE_USED gives spare_g07_low
# The table gives a used input on its group's tie-low net, where the layout has a signal net
/^spare_g07_ao22_0\t/s/ B2=[^\t]*\t/ B2=spare_g07_low\t/
