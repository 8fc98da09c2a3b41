# Libraries of one corner for the hand-off's timing sessions
#
# The clock gates' output arcs carry the condition "ENA or SE", and the timer
# passes no clock edge through a gate whose SE is held at 1 by case analysis,
# so in shift mode every gated register would go untimed. The sessions read
# copies of the sequential libraries without that condition, made in the
# hand-off's work folder. A hardened block is read from its own hand-off views.
proc corner_libraries {corner work block_views} {
  set listed [dict get [list SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
  file mkdir $work
  set libraries {}
  foreach library $listed {
    foreach view $block_views {
      if { [file tail $view] eq [file tail $library] } {
        set library $view
      }
    }
    if { [string match *_SEQ_* [file tail $library]] } {
      set copy $work/[regsub {\.gz$} [file tail $library] {}]
      if { ![file exists $copy] } {
        set in [open $library rb]
        set text [read $in]
        close $in
        if { [file extension $library] eq ".gz" } {
          set text [zlib gunzip $text]
        }
        set out [open $copy.[pid] wb]
        puts -nonewline $out [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {}]
        close $out
        file rename -force $copy.[pid] $copy
      }
      set library $copy
    }
    lappend libraries $library
  }
  return $libraries
}
