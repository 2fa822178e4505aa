# ==============================================================================
# synth.tcl  flat gatesyn run at the slow corner
# ==============================================================================

set split   [lsearch -exact $argv --]
set options [lrange $argv 0 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set out     [dict get $options out]
set lanes   [dict get $options lanes]
set sdc     [dict get $options sdc]
set threads [dict get $options threads]
set include [expr {[dict exists $options inc] ? [dict get $options inc] : {}}]
set like    [expr {[dict exists $options like] ? [list -like [dict get $options like]] : {}}]
set top     douz_gme
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first and alone gives the flops. SLVT and RVT add logic, and their
# sequential views serve the clock gates that the RTL instantiates. The RAMs'
# views are in ns and pF, so they come last.
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $nldm/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $nldm/fakeram7_2048x39.lib
read_liberty $nldm/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Barred cells
# Flops are swapped for their scan twins after the floorplan, so only flops
# with an SDF* twin are allowed. Scan flops and clock gates are never inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
  DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R D?Lx*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set rtl_options [list -top $top -parameter LANES=$lanes]
foreach dir $include { lappend rtl_options -include $dir }
read_rtl {*}$rtl_options {*}$sources

# Sign-off's register check pairs registers by name with the RTL, so none may
# be dropped, joined or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as written
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# A later run of a changed text builds its operators as this run did where
# they are the same (like FILE), so that the two netlists stay provable
# against each other.
synthesize -effort high -stages $out/stages {*}$like
write_netlist $out/$top.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results             > $out/results.txt
report_cell_usage -flat    > $out/cells.txt
report_design_area         > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 4  > $out/paths.txt
report_check_types         > $out/design_rules.txt
report_choices             > $out/choices.txt

# Worst setup slack by pipeline stage (registers named *_pNN)
array set stage_slack {}
array set stage_count {}
foreach pin [all_registers -data_pins] {
  set cell [get_full_name [$pin instance]]
  if {![regexp {_p(\d\d)(?:\[|\.|_reg|\$|$)} $cell -> stage]} continue
  set slack [get_property $pin slack_max]
  if {$slack >= 1e29} continue
  incr stage_count($stage)
  if {![info exists stage_slack($stage)] || $slack < $stage_slack($stage)} {
    set stage_slack($stage) $slack
  }
}
set report [open $out/stages.txt w]
puts $report [format "%-6s %10s %14s" stage bits worst_slack_ps]
foreach stage [lsort [array names stage_slack]] {
  puts $report [format "p%-5s %10d %14.1f" $stage $stage_count($stage) $stage_slack($stage)]
}
close $report
