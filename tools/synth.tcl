# ============================================================================
# synth.tcl : gatesyn synthesis of jicin_ec
# ============================================================================

set top       $::env(DESIGN_TOP)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# make names the files, or they come from the top-level list of the design
# file, with its defines.
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]
set channel [open $design_file r]
set text [read $channel]
close $channel

set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : ""}]
set include_dirs {}
if {[llength $rtl_files] == 0} {
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
    error "$design_file holds no file list"
  }
  set rtl_files [regexp -all -inline {[^"\s,]+} $quoted]
  if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
    set include_dirs [regexp -all -inline {[^"\s,]+} $quoted]
  }
}

# The first "defines" is the design's; the bench's has none of its own.
set define_args {}
if {[regexp {"defines"\s*:\s*\{([^\}]*)\}} $text -> pairs]} {
  foreach {- name value} [regexp -all -inline {"(\w+)"\s*:\s*"?([^",\s]+)"?} $pairs] {
    lappend define_args -D $name=$value
  }
}
if {[llength $rtl_files] == 0} {
  error "no RTL files"
}

# ----------------------------------------------------------------------------
# Libraries (SS)
# ----------------------------------------------------------------------------
# LVT first, because the first library sets the time unit and flops stay LVT.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# RVT buffers are read only for the port driver of the constraints.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach macro {fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their RTL names and are never merged, dropped as constant or
# stored inverted, so that scan, equivalence and sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------
set include_args {}
foreach dir $include_dirs {
  lappend include_args -I $dir
}
read_slang -top $top {*}$include_args {*}$define_args {*}$rtl_files
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# Instantiated clock gates stay as written, one per region.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_bypass]

# ----------------------------------------------------------------------------
# Synthesize and write
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is.
# High effort keeps the smaller of two builds at the same period: on the
# release 2.0 RTL it took 101 um2 (1.6 %, 6,034.7 against 6,135.6) and
# 1,740 cells off the medium build, which the spare cells need within the
# fixed outline.
synthesize -effort high -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
report_design_area                    > $out_dir/synth.area.rpt
report_cell_usage                     > $out_dir/synth.cells.rpt
report_checks -path_count 20          > $out_dir/synth.timing.rpt
report_checks -unconstrained -path_count 5 > $out_dir/synth.unconstrained.rpt
report_wns                            > $out_dir/synth.wns.rpt
report_tns                           >> $out_dir/synth.wns.rpt
