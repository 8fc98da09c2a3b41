# expect: FAIL spare_g07_buf_0 resized from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
# One spare buffer of the routed slice a size up
/^    - spare_g07_buf_0 /s/ BUFx2_ASAP7_75t_R / BUFx3_ASAP7_75t_R /
