# Top constraints, shift mode
set ::sdc_mode shift
set ::sdc_free_test 0
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/test.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/crossings.sdc
