# After global placement: port buffers to their pins, the scan chains, the
# shared tie cells, then the spare cells

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

# Port buffers
# The placer pulls each port buffer toward its loads, which left the pin
# with up to 2 mm of wire (0.4 pF) on the outside driver. Each buffer is put
# back at its pin instead, and repair buffers the net behind it.
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$port getBPins]] == 0} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
  if {$x < $notch_x1 && $y < $notch_y1} {
    set y $notch_y1
  }
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 907 "Moved $moved port buffers to their pins."

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/tie_share.tcl
source $::env(FLOW_DIR)/spares.tcl
