# ==========================================================================
# count_cells.tcl: per-unit cell count of the RTL
# ==========================================================================

yosys -import

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_file $::env(COUNT_REPORT)

# --------------------------------------------------------------------------
# Libraries and macros
# --------------------------------------------------------------------------
foreach lib [glob $lib_dir/asap7sc7p5t_*_RVT_SS_*.lib*] {
    read_liberty -lib $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty -lib $lib_dir/$macro.lib
}

# --------------------------------------------------------------------------
# Units kept whole
# --------------------------------------------------------------------------
read_slang --top lundy_txe --keep-hierarchy --ignore-assertions {*}$::env(SOURCES)
hierarchy -check -top lundy_txe
synth -top lundy_txe -run :fine
synth -top lundy_txe -run fine: -noabc

# --------------------------------------------------------------------------
# Mapping without clock gates
# --------------------------------------------------------------------------
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    -liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    -liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    -liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
opt_clean -purge
tee -o $out_file stat
