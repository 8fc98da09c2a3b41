# Top constraints for synthesis and layout: functional timing with the test controls free
set ::sdc_mode func
set ::sdc_free_test 1
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/test.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/crossings.sdc
