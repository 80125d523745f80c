# Synthesis of an identity copy with gatesyn

# Name each parameterized black box by its values, as the reference writer does, so that the
# proof can pair the banks of both designs.
rename read_rtl read_rtl_as_written
proc read_rtl {args} {
  read_rtl_as_written -boxes_by_parameters {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
