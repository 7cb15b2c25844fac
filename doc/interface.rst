Sorata-UPSR interface
=====================

Sorata-UPSR has four line ports on its west edge, the fabric port and
``sys_clk`` on its east edge, an AHB-Lite slave on its north edge and the
scan ports on its south edge. Inside, each partition ``upsr_port`` meets the
top level at its ports. The behaviour behind the ports is stated in the
Sorata-UPSR specification.

Top-level ports
---------------

.. list-table:: Line port N (N = 0 to 3), west edge
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rx_clkN``
     - in
     - 1
     - 77.76 MHz line clock from deserializer N
   * - ``rx_rst_nN``
     - in
     - 1
     - active-low reset of port N's rx_clk side, asynchronous assertion
   * - ``rx_dataN``
     - in
     - 32
     - line beat, lane k in bits 8k+7:8k, launched on the falling edge of ``rx_clkN``, valid 0.3 to 5.8 ns after it
   * - ``rx_fsN``
     - in
     - 1
     - high on beat 0 of row 0, timed as ``rx_dataN``
   * - ``rx_losN``
     - in
     - 1
     - loss of signal, asynchronous, high while the line is lost

.. list-table:: Fabric port, east edge
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sys_clk``
     - in
     - 1
     - 136.08 MHz system clock
   * - ``sys_rst_n``
     - in
     - 1
     - active-low system reset, asynchronous assertion
   * - ``fab_data``
     - out
     - 64
     - ring A beat in bits 31:0, ring B beat in bits 63:32, zero when ``fab_valid`` is low
   * - ``fab_valid``
     - out
     - 1
     - high on 4 of every 7 cycles while the top region runs
   * - ``fab_sof``
     - out
     - 1
     - high with ``fab_valid`` on beat 0 of row 0 of each output frame

The TSI samples the fabric port 5.1 ns after the ``sys_clk`` pin, which is the
mean clock arrival at the output registers. The TSI needs 3.7 ns of that
period. After 0.25 ns of uncertainty the outputs must therefore settle within
3.4 ns of the output registers' clock edge.

.. list-table:: AHB-Lite slave, north edge
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``hclk``
     - in
     - 1
     - 50 MHz bus clock
   * - ``hresetn``
     - in
     - 1
     - bus reset, deasserted synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite address and data phase (``hburst`` and ``hprot`` are not used)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - AHB-Lite response
   * - ``irq``
     - out
     - 1
     - level interrupt, high while any enabled status bit is set

.. list-table:: Scan, south edge
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 15
     - chain k per the scan table of the specification

Partition ports
---------------

Each partition pin except clocks, resets, scan and the line inputs is driven
and captured by a register on each side of the boundary.

.. list-table:: ``upsr_port``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - gated line clock and its synchronized reset (west)
   * - ``rx_data``, ``rx_fs``
     - in
     - 32, 1
     - rx_clk, falling edge at the pin
     - line beat (west)
   * - ``sys_clk``, ``sys_rst_n``
     - in
     - 1
     -
     - gated system clock and its synchronized reset (east, mid-height)
   * - ``st_rd_en``
     - in
     - 4
     - sys_clk
     - read enable of lane k's store
   * - ``st_rd_addr``
     - in
     - 32
     - sys_clk
     - read address of lane k in bits 8k+7:8k, ``{path index within lane, slot}``
   * - ``st_rd_data``
     - out
     - 64
     - sys_clk
     - store word of lane k in bits 16k+15:16k, four cycles after the top's address register
   * - ``st_wr_gray``
     - out
     - 192
     - sys_clk
     - synchronized Gray write pointer of path n in bits 4n+3:4n
   * - ``ps_lock``, ``ps_ais``, ``ps_lop``, ``ps_sd``
     - out
     - 48 each
     - sys_clk
     - path status, bit n for path n
   * - ``cfg_path_en``
     - in
     - 48
     - asynchronous
     - path provisioned, each bit synchronized into rx_clk
   * - ``cfg_sd_window``, ``cfg_sd_threshold``
     - in
     - 16 each
     - static
     - changed only while the port is not running
   * - ``mon_req``
     - in
     - 1
     - sys_clk
     - toggles to request the error count of ``mon_path``
   * - ``mon_path``
     - in
     - 6
     - sys_clk
     - path index, held from the toggle of ``mon_req`` until ``mon_ack`` follows
   * - ``mon_ack``
     - out
     - 1
     - sys_clk
     - toggles when ``mon_count`` holds the requested count, which is then cleared in the partition
   * - ``mon_count``
     - out
     - 16
     - sys_clk
     - error count
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     -
     -
     - chain 0 is rx_clk, chain 1 is sys_clk

Bus protocol
------------

Only single 32-bit transfers are served. ``hsize`` other than 2 and an
address with ``haddr[1:0]`` not zero end with a two-cycle ERROR. IDLE and BUSY
transfers get a zero-wait OKAY. Burst transfers are served beat by beat as
singles.

Registers in the hclk domain answer with no wait state. Registers marked
*sys* or *rx* in the tables below are held in another domain, and a transfer
to them is passed through a request and acknowledge handshake, during which
``hreadyout`` is low. A transfer to *sys* state ends with ERROR and changes
nothing while the top region is not running (in reset or gate closed) or the
state RAM sweep has not ended. A transfer to *rx* state of port N ends with
ERROR while port N is not running.

An address that maps to no register ends with ERROR. Writes to read-only
registers are ignored with OKAY. Reserved bits read as zero.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - description
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x5550_5352
   * - 0x004
     - ``CTRL``
     - RW
     - hclk
     - bits 3:0 ``PORT_EN``: port N provisioned
   * - 0x008
     - ``STATUS``
     - RO
     - hclk
     - bits 3:0 synchronized ``rx_losN``, bits 7:4 port N running, bit 8 top region running, bit 9 state RAM sweep done
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - hclk
     - bits 3:0 ``rx_losN`` changed, bits 7:4 a path of port N changed its lock, bit 8 a selector decided a switch, see below
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - hclk
     - enables of ``IRQ_STATUS`` bits 8:0
   * - 0x014
     - ``HOLDOFF``
     - RW
     - hclk
     - bits 16:0 hold-off time in frames
   * - 0x018
     - ``WTR``
     - RW
     - hclk
     - bits 23:0 wait-to-restore time in frames
   * - 0x020 + 4N
     - ``SD_CFG``\ N
     - RW
     - hclk
     - bits 15:0 signal-degrade window in frames, bits 31:16 threshold in errors. A write while port N is running ends with ERROR
   * - 0x040 + 8N
     - ``PATH_EN_LO``\ N
     - RW
     - hclk
     - paths 0 to 31 of port N provisioned
   * - 0x044 + 8N
     - ``PATH_EN_HI``\ N
     - RW
     - hclk
     - bits 15:0 paths 32 to 47 of port N provisioned
   * - 0x100 + 4n
     - ``PATH_CMD``\ n
     - RW
     - sys
     - output path n = 0 to 95, see below
   * - 0x300 + 4n
     - ``PATH_COUNT``\ n
     - RO
     - sys
     - output path n: bits 7:0 increments, 15:8 decrements, 23:16 NDFs sent, each wrapping
   * - 0x600 + 4c
     - ``COPY_STATUS``\ c
     - RO
     - sys
     - copy c = 48N + path: bit 0 lock, 1 AIS, 2 LOP, 3 SD, 4 reading, 5 J1 seen, 11:8 fill, 25:16 output pointer
   * - 0x900 + 4c
     - ``B3_COUNT``\ c
     - RO
     - rx
     - copy c: bits 15:0 B3 error count, cleared by the read

``IRQ_STATUS``
~~~~~~~~~~~~~~

Each event sets its bit within the bound below.

.. list-table::
   :header-rows: 1

   * - bits
     - set by
     - within
   * - 3:0
     - a change of ``rx_losN`` at the pin
     - 6 hclk cycles of the pin
   * - 7:4
     - a change of lock of any path of port N (``COPY_STATUS`` bit 0)
     - 7 hclk cycles of the change in ``COPY_STATUS``
   * - 8
     - a switch, at the visit that decides it (``PATH_CMD`` bit 0), not at the H1 at which it takes effect
     - 4 hclk cycles of the change in ``PATH_CMD``

Bits 7:4 and 8 pass from the top region as toggles. The lock toggle of a
port moves at most once in eight sys_clk cycles, so that hclk samples every
move, and a lock change waits up to seven cycles for it. Changes that meet in
that time share one move. Each bound counts two hclk synchronizer stages, one
hclk cycle of sampling uncertainty and the status register, and in addition
two sys_clk stages with one cycle of uncertainty for ``rx_losN`` and the wait
for lock changes.

The synchronizers of bits 3:0 reset to 0 with ``sys_rst_n``, so after
``sys_rst_n`` the bit of each port whose ``rx_losN`` is high is set.
``hresetn`` alone clears the register and sets no bit. The toggles return to
0 when the top region stops, which can set bits 7:4 and 8.

``PATH_CMD``
~~~~~~~~~~~~

A write sets the command in bits 2:0.

.. list-table::
   :header-rows: 1

   * - code
     - command
   * - 0
     - none, accepted with OKAY and changes nothing, also while a command is pending
   * - 1
     - clear lockout, forced and manual switch
   * - 2
     - lockout of protection
   * - 3
     - forced switch to working
   * - 4
     - forced switch to protection
   * - 5
     - manual switch to working
   * - 6
     - manual switch to protection
   * - 7
     - reserved, ends with ERROR

A read returns the path's state. Bits 1 and 15:12 give the present state.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - selected copy (0 working, 1 protection) as decided at the last visit, which the fabric follows from the H1 at which the switch takes effect
   * - 1
     - the output path sends AIS-P
   * - 2
     - command pending
   * - 6:4
     - pending command
   * - 10:8
     - request that stands after the last visit (0 none, 1 wait-to-restore, 2 manual, 3 SD, 4 SF, 5 forced, 6 lockout)
   * - 12
     - SF of working
   * - 13
     - SD of working
   * - 14
     - SF of protection
   * - 15
     - SD of protection

SF and SD in bits 10:8 stand for a failure of the copy that was selected when
the visit began, or of working while protection was selected. A failure of
protection while working is selected raises no request, and bits 10:8 then
read 0 unless a lockout or forced switch stands.

.. list-table:: Meeting requests on one path
   :header-rows: 1

   * - case
     - outcome
   * - command write (codes 1 to 6) while an earlier command is pending
     - ERROR, the earlier command stays
   * - command write in the cycle the sequencer takes the earlier one
     - OKAY, the new command is pending for the next visit
   * - command and timer expiry at one visit
     - the command is applied first, then the timer under the new request
   * - AHB read of a record during the sequencer's read-modify-write
     - the read returns the path either as it stood before the visit or as the visit wrote it back, with every field from the record, the command register and the selection of the same moment

``COPY_STATUS``
~~~~~~~~~~~~~~~

A read takes bits 4, 5, 11:8 and 25:16 from the copy's state as the pointer
generator holds it at one of the path's beats, and bits 3:0 from the present
state.

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - store word
     - write (rx_clk) and read (sys_clk) of one address in one cycle
     - cannot occur while a copy is read, since the read pointer trails the write pointer by at least one word. The RAM gives no conflict handling
   * - ``B3_COUNT``
     - read-clear and an error in the same rx_clk cycle
     - the error is counted after the clear
   * - ``IRQ_STATUS``
     - W1C write and a new event in the same cycle
     - the event wins and the bit stays set
   * - switch, end of AIS-P or J1 move, and justification
     - in one frame of one output path
     - the NDF frame carries the adjustment and the adjusted pointer with no bit inverted, except an increment from pointer 782 or a decrement from pointer 0, which waits for three frames without a pointer event, and ``PATH_COUNT`` counts the frame as an NDF only
