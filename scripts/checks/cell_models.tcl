lassign $argv out_dir
set source_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob $source_dir/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $source_dir/empty.v
file mkdir $out_dir

# THRESHOLD COPIES
# The kit ships simulation models for RVT cells alone. The LVT and SLVT
# cells have the same functions, so their models are the RVT files with the
# threshold suffix of every name changed.
set list_file [open $out_dir/cells.f w]
foreach vt {R L SL} {
  foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set copy $out_dir/[file rootname [file tail $source]]_$vt.v
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
    close $channel
    puts $list_file $copy
  }
}
close $list_file
puts "cell models for R, L and SL in $out_dir"
