foreach lef $::env(DEF_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_verilog $::env(VERILOG_OUT)
