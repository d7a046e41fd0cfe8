# ==============================================================================
#  handoff_libraries.tcl : cell and SRAM Liberty of one corner
# ==============================================================================

# The ICG cells' clock arcs carry the condition (ENA) + (!ENA * SE), under
# which OpenSTA passes no clock edge through a gate whose SE is held at 1, as
# scan_en is in shift. The registers behind such a gate would lose their clock,
# so the sequential libraries are read from run-time copies without it, as
# sign-off reads them.
proc handoff_libraries {platform code scratch} {
  file mkdir $scratch
  set files {}
  foreach vt {RVT LVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    set name asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    set stream [open $platform/lib/NLDM/$name]
    set text [read $stream]
    close $stream
    if {[regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text] == 0} {
      error "$name holds no ICG arc condition"
    }
    set stream [open $scratch/$name w]
    puts -nonewline $stream $text
    close $stream
    lappend files $scratch/$name
  }
  foreach master {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}
