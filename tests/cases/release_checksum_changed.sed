# the slice GDS checksum with its first eight digits set to zero
1s/^[0-9a-f]\{8\}/00000000/
