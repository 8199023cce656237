# Cell libraries of a corner

# Read the standard cells of one corner
# With mend set, the clock gates are read from copies in folder, without the
# condition on their falling clock arc. Where a constant holds a gate's enable
# (the clock controllers in func mode, scan_en in shift mode), OpenSTA drops
# the plain arcs with that condition, so no rising edge passes the gate and the
# registers behind it go unclocked.
proc read_corner_cells {corner {mend 0} {folder ""}} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set families {AO_%V_%P_nldm_211120.lib.gz INVBUF_%V_%P_nldm_220122.lib.gz OA_%V_%P_nldm_211120.lib.gz
    SEQ_%V_%P_nldm_220123.lib SIMPLE_%V_%P_nldm_211120.lib.gz}
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach family $families {
      set lib $lib_dir/asap7sc7p5t_[string map [list %V $vt %P $process] $family]
      if {$mend && [string match *SEQ_* $lib]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          error "$lib: no clock gate arc to mend"
        }
        file mkdir $folder
        set lib $folder/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
      lappend files $lib
    }
  }
  # Silence the PDK's known warning
  # The SIMPLE libraries put timing groups on output ports (STA-1212), which
  # the platform's own scripts suppress as well.
  # OpenROAD and OpenSTA name the command differently.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach lib $files {
    read_liberty $lib
  }
  if {[info commands unsuppress_message] ne ""} {
    unsuppress_message STA 1212
  } else {
    unsuppress_msg 1212
  }
  return $files
}
