# Routed parasitics as sign-off extracts them, one SPEF for each corner

source [file join [file dirname [info script]] setup.tcl]
read_settings route

# The stage databases carry the platform's via resistance for estimates, a tenth of the
# technology LEF's. Extraction reads the DEF on fresh LEFs, so the vias count in full.
read_lefs
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set prefix $::env(EXTRACT_SPEF)
write_spef ${prefix}_nominal.spef

# corner files, the nominal one with its capacitance unit scaled
set in [open ${prefix}_nominal.spef]
set text [read $in]
close $in
if {![regexp -line {^\*C_UNIT (\S+) (\S+)$} $text line unit scale_name]} {
  error "extract: no capacitance unit in ${prefix}_nominal.spef"
}
dict for {corner scale} $corner_capacitance {
  set out [open ${prefix}_$corner.spef w]
  puts -nonewline $out [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT [expr {$unit * $scale}] $scale_name"]
  close $out
  puts "extract: ${prefix}_$corner.spef, capacitance times $scale"
}
file delete ${prefix}_nominal.spef
