Sorata-UPSR specification
=========================

Sorata-UPSR terminates four STS-48 line ports, interprets the pointers of
their 192 STS-1 paths, buffers each path in an elastic store, selects for
each path one of the two copies that a UPSR ring delivers, and sends two
realigned STS-48 streams to the time-slot interchange (TSI) over a 64-bit
fabric port. Ports 0 and 1 form ring A, ports 2 and 3 ring B. Port 0 and
port 2 carry the working copy of their ring, ports 1 and 3 the protection
copy.

Ports and registers are given in the Sorata-UPSR interface, and the
floorplan and clocking in the Sorata-UPSR plan.

Frame format
------------

Line and fabric use the same frame. A frame has 9 rows of 4,320 bytes, sent
as 1,080 beats of 4 bytes per row and 9,720 beats per frame. Byte 4b+k of a
row travels in lane k (bits 8k+7:8k) of beat b, and byte column c of a row
belongs to STS-1 path c mod 48. Lane k therefore carries paths k, k+4, ...,
k+44, and beat b of a row carries paths 4(b mod 12) to 4(b mod 12)+3.

Rows are numbered 0 to 8 and beats within a row 0 to 1079. Beats 0 to 35 of
every row are transport overhead (TOH) and beats 36 to 1079 are payload,
87 bytes per path and row.

.. list-table:: Overhead beats used by the block
   :header-rows: 1

   * - byte
     - row
     - beats
   * - H1
     - 3
     - 0 to 11
   * - H2
     - 3
     - 12 to 23
   * - H3
     - 3
     - 24 to 35

All other overhead bytes are ignored on the line and sent as zero on the
fabric.

Payload slots
~~~~~~~~~~~~~

For each path the payload bytes are numbered by slot. Slot 0 is the first
payload byte of row 3 (beat 36 to 47), slots run through rows 3 to 8 (0 to
521) and continue in rows 0 to 2 of the next frame (522 to 782). A pointer
value p in 0 to 782 places the J1 byte of the path's SPE at slot p. The slot
window of frame N thus starts at row 3 of frame N and ends at row 2 of frame
N+1.

The H3 byte of a path is the negative stuff opportunity and the byte in slot 0
is the positive stuff opportunity. In a frame with an increment the slot-0
byte is a stuff byte and carries no SPE data, and the fabric sends it as
zero. In a frame with a decrement the H3 byte carries the SPE byte that
precedes slot 0, and it counts as slot 782 of the window before. A
decrement from pointer 0 therefore gives pointer 782 and puts J1 in the H3
byte of the decrement frame.

The SPE is 783 bytes, 9 rows of 87 in slot order, J1 first. B3 is the byte 87
SPE bytes after J1.

Line side (partition ``upsr_port``)
-----------------------------------

Capture
~~~~~~~

``rx_fs`` is high on beat 0 of row 0. The capture counters restart at each
``rx_fs`` and count rows and beats otherwise. A line that sends ``rx_fs`` at
another spacing than 9,720 beats restarts the count.

After a reset of the rx_clk side the counters start as if the reset were beat
0 of row 0, and bytes taken as H1 and H2 before the first ``rx_fs`` come from
arbitrary positions. Pointer interpretation, and each result of the partition,
is specified from the first ``rx_fs`` after its reset.

Pointer interpretation
~~~~~~~~~~~~~~~~~~~~~~

Each path is interpreted once a frame from its H1 and H2 bytes. The ten-bit
pointer value is ``{H1[1:0], H2}``, the NDF is ``H1[7:4]``, and the SS bits
are ignored. The I bits are value bits 9, 7, 5, 3, 1 and the D bits are value
bits 8, 6, 4, 2, 0.

Each pair is first classified.

.. list-table:: Pointer classification
   :header-rows: 1

   * - class
     - condition
   * - AIS
     - H1 and H2 are all ones
   * - NDF
     - NDF matches 1001 in at least three bits and the value is 0 to 782
   * - INC
     - NDF matches 0110 in at least three bits, at least three I bits differ from the active pointer and at most two D bits do, state NORM
   * - DEC
     - NDF matches 0110 in at least three bits, at least three D bits differ from the active pointer and at most two I bits do, state NORM
   * - NORM
     - NDF matches 0110 in at least three bits and the value is 0 to 782 (not INC or DEC)
   * - INV
     - anything else

The interpreter has three states, NORM, LOP and AIS, and starts in LOP after
reset. A path is locked in state NORM. Its counters are a candidate value
with a count of consecutive equal NORM pointers, a count of consecutive INV
or unconfirmed pointers, and a count of consecutive AIS pointers.

.. list-table:: Interpreter transitions
   :header-rows: 1

   * - state
     - received
     - result
   * - NORM
     - NORM equal to the active pointer
     - no event
   * - NORM
     - INC
     - active pointer + 1 (782 wraps to 0), increment event
   * - NORM
     - DEC
     - active pointer - 1 (0 wraps to 782), decrement event
   * - NORM
     - NDF
     - active pointer := value, new-data event
   * - NORM
     - NORM with another value, three times in a row with the same value
     - active pointer := value on the third, new-data event
   * - NORM
     - eight INV or unconfirmed NORM pointers in a row
     - state LOP
   * - NORM, LOP
     - three AIS in a row
     - state AIS
   * - LOP, AIS
     - three equal NORM pointers in a row
     - state NORM, active pointer := value
   * - AIS
     - NDF
     - state NORM, active pointer := value
   * - AIS
     - eight INV pointers in a row
     - state LOP

An INC or DEC in the frame after any event is still taken, since the block
does not police the far end's spacing. In state NORM a NORM pointer that
differs from the active one and is not yet confirmed counts towards both the
candidate and the eight-frame LOP count.

Interpretation ends before the H3 byte of the path reaches the store writer,
and the event of frame N therefore applies to the stuff opportunities of frame
N. The active pointer of frame N places J1 in the slot window of frame N.
``PI_ENGINES`` engines (2 to 4) share the 48 pairs of a port and take them in
arrival order. The writer runs a fixed 24 beats behind capture, which covers
the last of the 48 decisions at two engines when each engine takes one pair a
cycle.

Elastic store
~~~~~~~~~~~~~

Each path owns 16 store words, one per slot of its circular buffer. Lane k's
RAM holds the stores of its 12 paths at address ``{path index within the lane
(0 to 11), slot (0 to 15)}``. Each word holds the byte in bits 7:0, the J1
marker in bit 8 and odd parity over bits 8:0 in bit 9. Bits 15:10 are masked
off on writes.

A path's store is written only while the path is provisioned (``cfg_path_en``)
and locked. Every SPE byte is written: payload slots except the slot-0 byte of
an increment frame, plus the H3 byte of a decrement frame. The byte in slot p
of the active pointer carries the J1 marker. Each write advances the path's
four-bit write pointer, which is sent to the top in Gray code
(``st_wr_gray[4n+3:4n]`` for path n) through two sys_clk synchronizer stages.
The pointer keeps its value while the path is not written, and returns to 0 on
rx_clk reset.

B3 and signal degrade
~~~~~~~~~~~~~~~~~~~~~

A BIP-8 is accumulated over every SPE byte from J1 to the byte before the next
J1 and compared with the B3 byte of the following SPE. The number of differing
bits (0 to 8) is added to the path's error count (16 bits, saturating, cleared
when read through the counter read group) and to its window count. A window
is ``cfg_sd_window`` line frames, counted from ``rx_fs``. At the end of each
window a path's signal degrade flag is set if its window count reached
``cfg_sd_threshold``, and cleared otherwise. A window of 0 disables the check
and clears the flags. The first B3 after lock is not checked, because its SPE
was not covered.

Path status
~~~~~~~~~~~

``ps_lock``, ``ps_ais``, ``ps_lop`` and ``ps_sd`` give each path's state in
sys_clk, through two-stage synchronizers. An unprovisioned path is still
interpreted and its B3 errors are counted, but its store is not written, it
reads as LOP and its SD flag is clear. While the partition's rx_clk side is in
reset, all paths read as LOP.

A path's lock, AIS and LOP state reaches ``COPY_STATUS`` within five rx_clk
and four sys_clk cycles (93.7 ns) of the rx_clk edge that captures the H2 beat
deciding it. This holds for the four engines of the hardened partition, whose
results are written four cycles after that capture. After a ``PATH_EN`` write
the path's state in ``COPY_STATUS`` follows within four rx_clk and four
sys_clk cycles (80.8 ns) of the end of the write. Both bounds count the two
synchronizer stages of each crossing, one cycle of sampling uncertainty and
the registers on either side.

Read side (top ``sorata_upsr``)
-------------------------------

Output frame
~~~~~~~~~~~~

The output frame is 17,010 sys_clk cycles. Cycles are grouped in sevens and
the first four of each group carry a valid beat, which gives a frame 9,720
valid beats. ``fab_sof`` is high with ``fab_valid`` on beat 0 of row 0. Each
valid beat carries ring A in ``fab_data[31:0]`` and ring B in
``fab_data[63:32]``, lanes as on the line. The frame counter starts at cycle
0, beat 0 of row 0, when the top region leaves reset, so the first valid beat
carries ``fab_sof``.

Copies and reads
~~~~~~~~~~~~~~~~

Each ring path has two copies, one in each port of the ring, 192 copies in
all. A copy has a four-bit read pointer, a fill count, an output pointer and a
reading flag. The fill is the synchronized write pointer less the read
pointer, modulo 16.

A copy becomes readable when its path is locked and provisioned and its port
is running. Until then its read pointer follows the synchronized write
pointer. Reading starts at the first valid beat at which the registered fill
is 8 or more, and the copy's first read is at its next payload beat. A copy
stops reading, and clears its reading and J1-seen flags, when it stops being
readable.

On each valid beat of a payload slot both copies of the beat's paths are read,
each at its read pointer, which then advances. The H3 beat reads a copy only
in a decrement frame of that copy, and the slot-0 beat skips a copy in its
increment frame. A copy that is not reading is not read.

Pointer generation
~~~~~~~~~~~~~~~~~~

Each copy keeps an output pointer, which is the output slot at which its J1
bytes leave the store. When a byte with the J1 marker is read in output slot
s, the copy's J1-seen flag is set. If the flag was already set and s differs
from the output pointer, the copy's J1 has moved. In both cases the output
pointer becomes s.

At the H1 beat of each path in each output frame, each reading copy decides
its justification from its fill at that beat:

.. list-table:: Justification
   :header-rows: 1

   * - fill
     - decision
     - effect in this frame
   * - 6 or less
     - increment
     - slot-0 byte not read, output pointer + 1
   * - 10 or more
     - decrement
     - H3 byte read, output pointer - 1
   * - 7 to 9
     - none
     -

In an adjustment frame the copy's output pointer steps by one after the
path's H2 beat, so ``COPY_STATUS`` shows the new value from the H3 beat on.

A pointer event of an output path is an increment, a decrement or an NDF
that the path sends. Frames of AIS-P are not pointer events. Only the
selected copy's adjustments are sent. The selected copy adjusts at an H1 that
follows three frames without a pointer event on its output path, and the
adjustment is then sent as an increment or decrement. It also adjusts in every
NDF frame of its output path, which carries the adjustment (see New data
flag). A copy that is not sent, because another copy is selected or its
output path sends AIS-P, adjusts at any H1 at which its fill asks for it.

The output path of a ring path sends its selected copy. H1 and H2 carry the
selected copy's output pointer with NDF 0110, and SS bits 00. In an
adjustment frame of the selected copy, the I bits (increment) or D bits
(decrement) of the previous output pointer are inverted. The H3 byte carries
the copy's byte in a decrement frame and zero otherwise.

New data flag
~~~~~~~~~~~~~

The output path sends NDF 1001 with the selected copy's output pointer at the
next H1 after:

- a switch to the other copy,
- the end of AIS-P on the output path,
- a J1 move of the selected copy.

The NDF goes at that H1 whatever the path sent before, so it can follow the
path's last pointer event by fewer than four frames, for example where the far
end moves J1 soon after the output's own adjustment. Increments and
decrements, and switches (see Selector), wait for three frames without a
pointer event.

The selected copy can adjust in any NDF frame. The slot-0 byte is then not
read (increment) or the H3 byte is read (decrement), as in an adjustment
frame, and the NDF carries the output pointer after the adjustment with no
bit inverted. After a J1 move that pointer is one above or one below the slot
of the moved J1. An increment from pointer 782 and a decrement from pointer 0
are not made in an NDF frame, since the J1 would then leave the frame's slot
window. No adjustment is sent on the path in the three frames after an NDF.
``PATH_COUNT`` counts an NDF frame as an NDF only. A switch's NDF carries
the new copy's pointer, which already follows any J1 move of that copy, and a
J1 move of the copy that the switch leaves is not announced.

A receiver that follows the output's H1 and H2 bytes gets every SPE byte for
byte, except around an NDF:

.. list-table:: SPEs around an NDF in the H1 of frame N
   :header-rows: 1

   * - cause
     - SPEs not received
   * - J1 move, the new J1 read in the slot window of frame N-1
     - the SPE that starts at the moved J1, since it travels under the old pointer
   * - switch
     - the old copy's SPE begun in the window of frame N-1, whose tail comes from the new copy
   * - end of AIS-P
     - none

From the J1 that the NDF announces on, every SPE is received. An adjustment
that the NDF carries lies before that J1 and costs no further SPE. The two
copies' SPEs differ by the ring's differential delay, so a switch can skip or
repeat SPEs, while no byte inside an SPE slips.

Usable copy and AIS-P
~~~~~~~~~~~~~~~~~~~~~

A copy is usable when it is reading and has seen a J1 since reading started.
A copy that is readable but not yet usable is in signal fail for the
selector. The output path is sent as AIS-P from its first beat that leaves
the fabric port three or more sys_clk cycles after the selected copy stops
being usable. In AIS-P the path's H1, H2, H3 and payload bytes are all ones.
AIS-P ends only at an H1, the H1 of the first frame in which the selected
copy is usable, and that H1 carries the NDF.

When the selected copy stops because its port stops (``rx_losN``,
``CTRL.PORT_EN`` or ``rx_rst_nN``), AIS-P starts at the latest with the path's
second beat at the fabric port after the event. The copy stops reading within
the bound given under Regions, and a path's beats are 21 cycles apart, so at
most one beat of the path falls between. The path's byte in that beat is
free. The design sends the byte it would have sent without the stop, or zero
where the port's reset cut a store read.

Selector
~~~~~~~~

Each of the 96 output paths has a selector. Its inputs are signal fail (SF)
and signal degrade (SD) of each copy, the hold-off and wait-to-restore times
(``HOLDOFF`` and ``WTR``, in frames) and a per-path command. A copy is in SF
when it is not usable, and in SD when its ``ps_sd`` is set.

Requests have the following priority, highest first: lockout of protection,
forced switch, SF, SD, manual switch, wait-to-restore, no request. The
selector is revertive. The working copy is selected unless a request selects
protection:

- lockout of protection selects working, whatever its state.
- forced switch to protection selects protection, and forced switch to
  working selects working.
- SF or SD of the selected copy, after hold-off, selects the other copy if
  that copy is strictly better. SF is worse than SD, and SD is worse than
  neither. Otherwise the selection stays and the request stands.
- manual switch to protection selects protection if neither copy is in SF or
  SD, and manual switch to working selects working likewise.
- when working recovers while protection is selected because of a working
  failure, wait-to-restore starts. Working is selected again at the visit
  ``WTR`` frames after the first visit that sees working clear, and at that
  visit when ``WTR`` is 0. A new failure of working ends the wait, which
  starts again when working clears. Wait-to-restore follows only such a
  protection.

Hold-off starts at the first visit that sees a failure of the selected copy.
The switch is due at the visit ``HOLDOFF`` frames later if every visit in
between has seen a failure of that copy, and at that first visit when
``HOLDOFF`` is 0. Both timers count the visits since they started and are
compared at every visit with the value then in force. A greater value written
while a timer runs therefore adds the difference, and a value at or below the
count already reached ends the wait at the next visit.

A forced or manual switch and a lockout stand until a clear command.
A manual switch is dropped when an SF or SD appears on either copy. A new
command is taken at the visit as follows. A lockout always replaces the
standing command. A forced switch replaces it unless a lockout stands. A
manual switch is taken only when neither copy is in SF or SD and no lockout
or forced switch stands, and is dropped otherwise. A clear ends a standing
lockout, forced or manual switch. If neither copy is then in SF or SD,
working is selected at that visit with no wait-to-restore, and otherwise the
SF and SD requests decide as above. A clear when no lockout, forced or
manual switch stands changes nothing, and a running wait-to-restore goes on.
The request that stands after each visit reads in ``PATH_CMD`` bits 10:8
with the codes of the interface.

A switch decided by the selector takes effect at the H1 of the path in an
output frame that follows at least three frames without a pointer event on
that output path. A far end that moves J1 more often than every fourth frame
therefore holds a switch off. From that H1 the path's bytes come from the new
copy at its read pointer, and the H1 carries the NDF.

State RAM and sequencer
~~~~~~~~~~~~~~~~~~~~~~~

The state RAM holds one selector record and one generator record for each of
the 96 output paths. Output path n is STS-1 n of ring A for n below 48 and
STS-1 n-48 of ring B otherwise. Its selector record is word n and its
generator record word 128+n. The sequencer visits the selector record of path
n at cycle 64n+32 of the output frame and its generator record at cycle
64(96+n)+32, by a read and a write-back two cycles later. A visit judges both
copies of its path by their state at cycle 64n+28, because each port and ring
registers the path's state beside its registers before the sequencer reads it.
The frame counter that times the visits runs eight sys_clk cycles ahead of the
fabric port, so ``fab_sof`` is high in the cycle in which the counter reads 8.
The sequencer is the only writer.
Selector records hold the request state and the hold-off and wait-to-restore
timer. Generator records hold the counts of increments, decrements and NDFs
sent on the output path.

After the top region's reset the sequencer writes zero to every word, a
sweep of 256 cycles that starts with the frame counter. The visits of paths 0
to 3 in the first frame after the reset are therefore skipped, and the first
visit is that of path 4 at cycle 288. Until the sweep ends AHB accesses to
sys_clk state end with ERROR.

Commands
~~~~~~~~

A command written over AHB goes to the path's command register, which holds
one command and a pending bit. The sequencer takes the command at its visit
and clears the pending bit. A write of a command (codes 1 to 6) to a path
whose pending bit is set ends with ERROR and changes nothing. A command write
in the sys_clk cycle in which the sequencer takes the previous command is
accepted and becomes pending for the next visit. A command and a timer expiry
at one visit are taken in priority order, the command first.

Clocks, gates and resets
------------------------

Regions
~~~~~~~

sys_clk reaches five regions through five root gates, one for each partition
and one for the top region. Each rx_clkN reaches partition N through a
separate gate. hclk is not gated.

A port is running when it is provisioned (``CTRL.PORT_EN``) and ``rx_losN``,
synchronized, is low. The top region is running when any port is provisioned,
whatever the loss-of-signal state. A port counts as running, in
``STATUS`` and for register accesses, only once both its sys_clk and its
rx_clk regions have been released from reset.

A region that is not running has its gates closed and its logic in reset. The
enable sequence opens the gates first, then releases the region's resets once
each reset synchronizer has seen two edges of its gated clock. The disable
sequence asserts the resets first and closes the gates two cycles later. Gate
enables are registered in the ungated clock of their gate.

A port starts and stops within the bounds below, counted from the pin or from
the end of the ``CTRL`` write. They count the synchronizer stages and one
cycle of sampling uncertainty at each crossing. ``STATUS`` bits 7:4 follow the
port's state within three hclk cycles.

.. list-table:: Port start and stop
   :header-rows: 1

   * - event
     - bound
   * - ``rx_losN`` rises, the port's ``CTRL.PORT_EN`` bit is cleared or ``rx_rst_nN`` is asserted
     - the port stops running within 4 sys_clk cycles (29.4 ns), and its copies stop reading within 5 (36.7 ns)
   * - the port's ``CTRL.PORT_EN`` bit is set or ``rx_losN`` falls
     - the port runs within 8 sys_clk and 8 rx_clk cycles (161.7 ns)
   * - ``rx_rst_nN`` is released
     - the port runs within 10 rx_clk and 4 sys_clk cycles (158.0 ns)

A stop by ``rx_losN`` or ``CTRL.PORT_EN`` ends once the port's rx_clk gate has
closed and the sys_clk side has seen it, within 7 sys_clk and 6 rx_clk cycles
(128.6 ns) of its event. A start that comes earlier waits for that, and its
bound counts from the end of the stop.

While the top region is in reset, ``fab_valid`` and ``fab_sof`` are low and
``fab_data`` is zero. While a partition is in reset, its paths read as LOP and
its copies are not usable.

Resets
~~~~~~

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - cleared
     - kept
     - ports and traffic
   * - ``sys_rst_n``
     - top region, partitions' sys_clk sides, gate sequencers, configuration registers (which run in hclk but take this reset through a synchronizer)
     - rx_clk sides until the sequencers assert their resets, AHB slave state
     - fabric idle, every gate closes, AHB accesses to configuration end with ERROR while the reset is asserted and for one hclk cycle after its release has passed the configuration's synchronizer
   * - ``rx_rst_nN``
     - partition N's rx_clk side (interpreters, stores' write pointers, B3 counts)
     - everything else
     - port N's copies go to SF, the selector acts as for a failure
   * - ``hresetn``
     - AHB slave state, interrupt status and enables
     - configuration and provisioning, sys_clk and rx_clk state, a register request already passed into sys_clk
     - traffic continues, and the first transfer after the reset is served. A request already passed into sys_clk completes there and its response is dropped

The sys_clk and rx_clk resets assert asynchronously and deassert through a
two-stage synchronizer in their domain. In ``test_mode`` the pin drives the
reset directly. ``hresetn`` is used without a synchronizer, since AHB
deasserts it synchronously to hclk. Each writable register, interrupt status
bit, pending command and counter is 0 after its reset.

No port accepts a transfer while the logic behind it is in reset or its gate
is closed. An AHB access to such logic ends with ERROR and changes nothing.
An access to an address outside the register map also ends with ERROR. The
unused ranges are 0x01C, 0x030 to 0x03C, 0x060 to 0x0FC, 0x280 to 0x2FC,
0x480 to 0x5FC and every address from 0xC00 up.

Frequency offset
~~~~~~~~~~~~~~~~

The store and the generator are sized for a frequency difference of up to
300 ppm between a line and sys_clk / 1.75, which is one adjustment every
4.26 frames. The 300 ppm is the payload's offset in all, the line's and the
far end's own adjustments together. Stratum and SONET minimum clocks differ
by far less.

A selected copy can adjust at the fourth frame after its output path's last
pointer event and in every NDF frame except at the edge of the slot window
(below), so it keeps at least one adjustment in four frames whatever NDFs its
path sends. J1 moves of the far end four
frames apart, and switches four frames apart, therefore leave every copy the
full rate. A copy that is not sent can adjust in every frame.

The rate falls short at the edge of the slot window only. While the selected
copy's pointer is 782, an NDF frame cannot carry its increment. A far end that
moves J1 one byte earlier by an NDF every five to eight frames, while the
output pointer stands at 782 or 0, can then hold the copy to one increment in
eight frames, too few above about 160 ppm (255 ppm for moves five frames
apart). A decrement at pointer 0 is the mirror case. Only an increment sent
less than four frames after an NDF would remove it.

Store depth
~~~~~~~~~~~

The fill is sampled at each H1, early in the output's transport-overhead gap,
where the fill of the row is at its lowest. While the line alone makes the
offset, the justification rule keeps the sample within 6 to 10, because the
selected copy adjusts at least once in four frames and 300 ppm moves the fill
by less than one byte in that time. An adjustment of the far end moves the
fill by one byte at once. Near 300 ppm the rule gains that byte back only in
50 to 60 frames, so the sample can stay at 5 or 11 for that long. A copy
starts reading at a fill of 8 at whatever beat of the row that is reached, so
its first sample can be as low as 4, and near 300 ppm slow it stays at 4 or 5
as long. The sample thus keeps 4 to 11. Bench runs adjust, lanes and offset
sample 6 to 10, 5 to 10 and 6 to 11.

Around the sample the true fill rises by up to three bytes through the
output's transport-overhead gap and falls by up to one byte through the
input's, since the sample is taken at the row's low point. An incoming
adjustment moves it by one byte either way. The synchronized write pointer
lags the true one by at most one byte, because a path's bytes arrive 154 ns
apart and the synchronizer takes under 30 ns. The true fill thus stays within
2 to 16. A read needs one byte in the store, and 16 bytes fill the store
without overwriting the oldest, so the 16-byte store holds every byte. It
leaves one byte to spare at the low end and none at the high end, where a
sample of 11, the far end's adjustment, the peak of the gap and a late
synchronizer stage would all have to meet in one frame.

Fill latency
~~~~~~~~~~~~

A written byte must reach its fill count within one rx_clk cycle plus six
sys_clk cycles. The Gray pointer changes on the rx_clk edge that writes the
byte, and two synchronizer stages in the partition follow. The top's fill
register then decodes the pointer and subtracts in a single cycle. With one
cycle of sampling uncertainty the fill is current at most four sys_clk edges
after the write.

Seen from the ports, the pointer of a byte moves 27 rx_clk cycles after the
rising edge that captures its beat. The justification sent in an H1 beat is
decided from the fill of the sys_clk edge three cycles before the edge that
launches that beat on the fabric port. A byte missing from that fill is
counted one cycle later at the earliest, and a synchronizer stage that
resolves late can add one more cycle, which simulation does not show. A byte
must therefore be counted in every sample taken more than 42.2 ns (the bound
less two sys_clk cycles) after its write.

Scan
----

Scan shift runs all clocks at 20 MHz with ``scan_en`` and ``test_mode`` high
and all clock gates open. Each chain holds flops of one clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - domain
   * - 2N
     - partition N, rx_clk
   * - 2N+1
     - partition N, sys_clk
   * - 8, 9
     - top, sys_clk
   * - 10
     - top, hclk
   * - 11 to 14
     - top, rx_clk0 to rx_clk3
