# The ingress counts dropped packets in binary on its Gray-coded register.
# Decoded as Gray code, the count is then wrong and the top units run must fail.
# File: rtl/cdec_ingress.sv
# Run: top_units_seed1
# Failure: FAIL directed: error count
s/error_count_gray <= (error_count + 8'd1) ^ ((error_count + 8'd1) >> 1);/error_count_gray <= error_count_gray + 8'd1;/
