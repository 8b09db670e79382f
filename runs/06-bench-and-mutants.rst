Bench and mutants on the RTL
============================

The testbench's twelve runs were first run on the complete RTL at 24
disparities. Ten passed and two failed.

``test=reset_sweep`` failed on an offset-table write that a core reset met
in flight::

   ERROR reset_sweep: write at reset offset 8 answered SLVERR but reads 9842ad48, expected old fb421131

The interface said that such an access completes whole or has no effect, but
not what it answers. The control side answers every access that is open when
the core goes into reset with SLVERR, since it cannot know whether the core
made the write. The interface now states that, and tells software to read
back an entry that it wrote around a core reset; the bench accepts SLVERR
with either the whole old or the whole new entry, and still fails on a mix.

``test=overrun`` failed where the left camera started a frame after 41 of 48
rows::

   ERROR overrun: output beat ... frame 6 row 40 column 2, expected 1103, got 1003

The early start of frame was detected, but in the same cycle the right
camera's row 0 was refused a ring slot that still held a row of the finished
step's window, and that false overrun of the next frame hid the real one. The
scheduler now releases a step's rows at its last gather read. The run then
failed on its last case, a frame meant to be dropped before its first step,
whose timing had been worked out from the interface's loose "16 rows ahead";
with the ring rule the right camera overran during step 3. The right camera
of that case now runs at 160 cycles a row, and the interface gives the lead
exactly (23 rows at a frame start, 16 while a row is gathered).

Mutants, from the sign-off command on the bench:

=========================  ==================  ==================
figure                     first run           after new checks
=========================  ==================  ==================
all modules                24 of 30            26 of 30
control logic              15 of 20            19 of 20
coverage                   pass                pass
bench, twelve runs         27 s                about 13 s locally
=========================  ==================  ==================

The new checks hold RREADY low with a second read waiting, write FRAME
while the previous frame is still leaving, start a frame early on the right
camera, queue two frames of one camera ahead of the other, overrun in a frame
the other camera has not begun, and repeat frames with no blanking while the
sink holds back the end of every other frame. Three mutants survive (the left
ingress frame start after a skipped frame, the right census ring's memory
enable, and the flush steps' row window), and two on ``test_mode`` pins change
no functional output. Gate-level simulation was not run.
