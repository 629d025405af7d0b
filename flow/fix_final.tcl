# The fix's database, read from its spliced DEF. The reader marks the pins of
# every special net special, so VDDA and VSSA gain that mark in the DEF that
# is written from it; their shapes and the abstract stay as they were.
foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(FIX_DEF)
write_db $::env(FIX_OUT)
