# ===========================================================================
# eco1_gates.tcl : release 1.1 logic in spare cells
# ===========================================================================

# Each gate is a spare cell kind, the name of the net that it drives and its
# inputs. An input is the output of a register (q:INSTANCE), the old value
# of a register's D pin (d:INSTANCE), the net of an input port after its
# buffers (port:NAME), or the net of another gate or flop (eco:NAME). A gate
# is placed at the free spare nearest its inputs, or nearest what it names
# after "near". Gates are placed in the order given. Each drive gives a
# register's D pin a new value.

# ---------------------------------------------------------------------------
# Losses of the open and the closed frame, core_clk
# ---------------------------------------------------------------------------

# The flops sit near the frame control registers that they follow and take
# their core reset. The loss tree is built at the lanes and the crossbar and
# carried across by buffers.
set eco_reset_reference u_frame.frame_opened

set eco_flops {
    {open_lost   core_clk {D eco:open_lost_next}  {near q:u_frame.frame_opened}}
    {frame_lost  core_clk {D eco:frame_lost_next} {near q:u_frame.record_start}}
}

set eco_gates {
    {loss_lane0_tap     buf   {A q:u_deskew.buffer_lost[0]}}
    {loss_lane3_tap     buf   {A q:u_deskew.buffer_lost[3]}}
    {loss_lanes_12      nor2  {A q:u_deskew.buffer_lost[1] B q:u_deskew.buffer_lost[2]}}
    {loss_lanes_03      nor2  {A eco:loss_lane0_tap B eco:loss_lane3_tap} {near eco:loss_lanes_12}}
    {loss_buffer        nand2 {A eco:loss_lanes_12 B eco:loss_lanes_03}}
    {loss_queue_01      nor2  {A q:u_crossbar.drop[0] B q:u_crossbar.drop[1]}}
    {loss_queue_23      nor2  {A q:u_crossbar.drop[2] B q:u_crossbar.drop[3]}}
    {loss_queue         nand2 {A eco:loss_queue_01 B eco:loss_queue_23}}
    {loss_none          nor2  {A eco:loss_buffer B eco:loss_queue}}
    {open_lost_n        inv   {A eco:open_lost}}
    {open_or_loss       nand2 {A eco:open_lost_n B eco:loss_none} {near eco:open_lost}}
    {open_or_loss_n     inv   {A eco:open_or_loss}}
    {open_lost_next     nor2  {A q:u_frame.frame_opened B eco:open_or_loss_n} {near eco:open_lost}}
    {frame_lost_next    mux2  {S q:u_frame.frame_opened A0 eco:frame_lost A1 eco:open_or_loss} {near eco:open_lost}}
    {record_lost_n      nand2 {A q:u_frame.record_start B eco:frame_lost}}
    {record_lost        nor2  {A eco:record_lost_n B q:u_frame.stream_valid[2]}}
    {staging_lost_n     nor2  {A d:u_output.staging_data[39] B eco:record_lost} {near d:u_output.staging_data[39]}}
    {staging_lost       inv   {A eco:staging_lost_n}}
}

set eco_drives {
    {u_output.staging_data[39] D eco:staging_lost}
}

# ---------------------------------------------------------------------------
# IDENT 0x92, ring_clk
# ---------------------------------------------------------------------------

# A read of address 0 loads IDENT into the forwarding register, so bit 0 is
# cleared and bit 1 is set in that cycle only. The read decode and the
# address decode are taken from nets of the released layout found by their
# function (eco1_taps.json). The new values enter the repeater chains before
# the forwarding register, where the read multiplexer ends. A const input
# stays on, or moves to, a tie cell of the spare's own group.
lappend eco_gates \
    {ident_bit0_n       nand2 {A d:u_ring.ring_out_data[0] B eco:ident_read_n} {near d:u_ring.ring_out_data[0]}} \
    {ident_bit0         inv   {A eco:ident_bit0_n}} \
    {ident_bit1         mux2  {S eco:ident_read_n A0 const:1 A1 d:u_ring.ring_out_data[1]} {near d:u_ring.ring_out_data[1]}} \
    {address_nonzero    nor2  {A tap:address_zero B const:0}} \
    {ident_read         nor2  {A tap:register_read_n B eco:address_nonzero} {near eco:ident_bit0_n}} \
    {ident_read_n       inv   {A eco:ident_read}}

lappend eco_drives \
    {u_ring.ring_out_data[0] D eco:ident_bit0} \
    {u_ring.ring_out_data[1] D eco:ident_bit1}
