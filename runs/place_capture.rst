Capture logic at the east end (r04, r06, r07)
=============================================

In r04 and r06 the worst path ran from the sample port into the capture
state of the buffer::

  Startpoint: smp_valid (input port clocked by core_clk)
  Endpoint:   u_buffer.half_q
                      296.3  296.3 ^ input external delay
     ... rebuffer chain from x = 1 um to x = 196 um ...
     ... u_buffer._3595_ at x = 242 um, beside the last sample SRAM ...
                             735.0   data arrival time
                             -35.8   slack (VIOLATED)

The sample pins are on the west edge, but the placer had drawn the
buffer's logic to the east end, where the register block and the
extrapolator sit, so the 444 ps that the port budget leaves held about
130 ps of wire. Between r05 and r06 only the sample SRAMs moved, by under
0.05 um, and the slack moved by 23 ps: the capture logic had no place of
its own.

The floorplan now gives the buffer, the broadcast root and the campaign
control a region of their own: the band between the SRAM row and the
lanes, from the west edge to the end of the row, where the write bus and
the read half buses run. r07 stopped at pin placement, since the lanes
then reached the east edge and left the AHB pins 6 um::

  [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The AHB pins now take the north edge east of the SRAM row's end.

========================= ============ ============ ============
Figure                    r04          r06          r07
========================= ============ ============ ============
WNS (ps)                  -92.4        -35.8        not placed
capture logic             east end     east end     root band
========================= ============ ============ ============
