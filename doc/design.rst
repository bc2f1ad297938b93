Design
======

The card computes ``y = W x`` for four activation vectors at once. ``W`` is
an MXFP4 matrix held in four SDR SDRAM channels, and ``x`` arrives from the
host over a 32-bit USB 3 FIFO bridge as int8 values with E8M0 scales. The
results go back as FP32. A decoder reads every weight once per token, so the
SDRAM read rate sets the speed, and every other unit is sized so that it never
makes a channel wait.

Each channel holds a quarter of every matrix's tiles and has its own
controller, unpacker, activation bank, product array and accumulator, placed
beside its own pins. The descriptor sequencer, the host side and the register
bus are shared. The units and their interfaces are listed in the units
chapter, and every format seen by the host in the interface chapter.

Data path
---------

A lane is one weight row, and the array works on a tile of 16 rows. In every
engine cycle each lane takes the 4-bit weight of its row at column ``k`` while
the activation bank supplies ``x[v][k]`` for the four vectors. One weight
therefore feeds four products and one activation byte feeds 16 lanes. A lane
forms each product with shifts and one add and keeps an exact block sum per
vector. After the 32 columns of a block the 64 sums go to the accumulator with
the 16 weight scales and 4 activation scales, and the lanes start the next
block in the following cycle.

The accumulator converts each block sum to FP32 with both scales applied and
adds it into ``acc[row][vector]``. Two FP32 adders serve the 64 accumulators
in a fixed order. An accumulator is updated once per block column, at least
34 engine cycles apart, so the adders are pipelined well past their latency
without a bypass. A tile's results go to the host only once its CRC has
matched.

A channel reads its quarter as one linear stream: a four-word header, then
its tiles in order. Tile ``t`` holds rows ``16t`` to ``16t+15`` and lives in
channel ``t mod 4``. Each tile carries the weight scales and column pairs of
every block column and a two-word trailer with its CRC and index, so every
part of the stream starts on a 64-bit FIFO entry.

Rates and sizes
---------------

==========================================  ==========================================  ==============
Figure                                      Arithmetic                                  Value
==========================================  ==========================================  ==============
Channel peak                                125 MHz x 4 B                               500 MB/s
Channel at the 70% bar                      0.7 x 500 MB/s                              350 MB/s
Bytes per weight                            (32 x 4 + 8) bit / 8 / 32                   0.53125
Weights per channel at 70%                  350 MB/s / 0.53125 B                        659 M/s
Array rate per channel                      16 lanes x 90 MHz                           1.44 G/s
Array margin at the full SDRAM peak         1.44 G / (500 MB/s / 0.53125 B)             1.53
Stream FIFO read side                       8 B x 90 MHz                                720 MB/s
Engine cycles per block column              2 scale entries + 32 column entries         34
Accumulations per block column              16 lanes x 4 vectors / 2 adders             32 cycles
Largest block sum                           32 x 128 x 12                               49,152, 17 bits signed
Activation buffer                           8,192 x 4 x 8 bit                           256 Kbit, 16 DP16KD
Activation bank                             2 buffers + 1 scale RAM                     33 DP16KD
Tile size in words                          68 K/32 + 2                                 17,410 at K = 8,192
8,192-square matrix per channel             8,192^2 x 0.53125 B / 4                     8.9 MB
Its stream time at 70%                      8.9 MB / 350 MB/s                           25.5 ms
Results of that matrix                      8,192 x 4 x 4 B                             128 KiB
==========================================  ==========================================  ==============

Results never limit a channel once ``K`` is 256 or more. A tile takes
``34 K/32`` engine cycles in the array and returns 64 words. At ``K = 256``
the four channels return 256 words every 272 engine cycles (3 us), about
340 MB/s at the array's rate, and the SDRAM delivers the tile in about 1.4
times that time, below the bridge's rate. Smaller ``K`` is limited by the
bridge, and the counters show it as result wait.

Stream efficiency is set by refresh and start-up. Back-to-back BL8 reads at
CL3 lose one refresh every 7.8 us (about 2% of the cycles) and a row change
at each 4 KiB, which is hidden by activating the next bank during the
current bursts. About 95% is expected for a long stream, against the 70% bar.

Resources
---------

The requirements' unit table estimates 44,000 LUTs. Its RAM column sums to
156 DP16KD, while its total line says 152. 156 is three quarters of the
device's 208 blocks, which agrees with the closure statement that the four
arrays sit with three quarters of the block RAM between them, so 156 is the
planning figure. Both counts are estimates and neither a floor nor a
ceiling. The routed figures are in the run records.

============================  =====  =================================
Unit                          Count  DP16KD each
============================  =====  =================================
SDRAM controller              4      1 (half the stream FIFO)
Weight unpacker               4      1 (other half of the stream FIFO)
Activation bank               4      33
Accumulator                   4      2
Descriptor sequencer          1      4
Host side                     1      4
============================  =====  =================================

I/O and pins
------------

A channel uses 32 DQ, 13 address, 2 bank address, 4 DQM and the clock, CKE,
RAS#, CAS# and WE# pins, 56 in all. The chip selects of both parts are tied
low on the board and the controller issues NOP where it would deselect. With
CS# a channel would need 57 pins, and two channels would need 114 of the 112
pins of a long side. The bridge uses 44 pins. With the oscillator, reset,
``prog_n``, LEDs, UART and flash the design uses the count given in the pin
plan, all at 3.3 V, which rules out the smaller packages. The pin plan is
frozen.

Clocks
------

==================  =========  ==================================  =============================================
Clock               Frequency  Source                              Contents
==================  =========  ==================================  =============================================
``clk_osc``         25 MHz     oscillator on B3, PLL A input       PLL A reference, both phase controllers
                                                                   (``ref`` domain)
``clk_sdram``       125 MHz    PLL A CLKOP, VCO 750 MHz / 6        controllers, I/O registers, counters,
                                                                   stream FIFO write sides
``clk_capture``     125 MHz    PLL A CLKOS, / 6, dynamic phase     the forwarded SDRAM clocks only
``clk_bus``         50 MHz     PLL A CLKOS2, / 15                  register bus, link monitor, flash, boot
(reference)         25 MHz     PLL A CLKOS3, / 30                  reference of PLL B
``clk_engine``      90 MHz     PLL B CLKOP, VCO 720 MHz / 8        sequencer, host dispatch, banks, arrays,
                                                                   accumulators, result merge
``clk_usb``         100 MHz    PLL C CLKOS, bridge clock on B29,   bridge I/O, FIFO near sides
                               dynamic phase
==================  =========  ==================================  =============================================

B3 and B29 are PLL inputs rather than global clock inputs, so each feeds the
PLL of its corner. PLL B takes its reference from PLL A's CLKOS3, because the
input pins of the lower corners carry channel signals. Its PFD runs at
5 MHz (25 MHz / 5), with a feedback divider of 18.

PLL C runs its VCO at 600 MHz and takes its feedback from CLKOP, which
reaches CLKFB through the fabric ahead of the global buffer. The clock tree
of ``clk_usb`` is therefore not compensated. ``clk_usb`` comes from CLKOS,
set 2.292 ns (11 fine steps) ahead of CLKOP, so that the bridge input
registers capture in the middle of their window. The host chapter derives
the phase from the bridge budget.

The ECP5 I/O logic clocks the input, output and enable registers of one pin
from one clock. Every SDRAM I/O register is therefore placed on
``clk_sdram``, and the read budget is met by the phase of the forwarded
clock, which ``clk_capture`` drives through an ODDRX1F and nothing else. No
fabric path crosses between ``clk_sdram`` and ``clk_capture``. The phase and
its margins are derived in the SDRAM chapter.

Dynamic phase
~~~~~~~~~~~~~

The CLKOS outputs of PLL A (``clk_capture``) and PLL C (``clk_usb``) are
built with ``DPHASE_SOURCE`` and ``PLLRST_ENA`` enabled, so that the card can
move each phase at run time and find it by training. A phase controller
(``rtl/top/phase_ctrl.v``) drives each PLL's phase and reset inputs. It keeps
the PLL's offset from its built phase in fine steps of one eighth of a VCO
period. A positive offset is later and a negative one earlier. The ranges
are parameters of ``clk_rst`` and are derived by the interface budgets.

===============  ==========  ==================  =========  ==================================
Clock            VCO         Fine step           Range      Parameters
===============  ==========  ==================  =========  ==================================
``clk_capture``  750 MHz     0.167 ns            -6 to +13  ``CAPTURE_OFFSET_MIN``, ``_MAX``
``clk_usb``      600 MHz     0.208 ns            -7 to +13  ``USB_OFFSET_MIN``, ``_MAX``
===============  ==========  ==================  =========  ==================================

A step shortens or lengthens one period of the moving clock by one fine
step. Each moving clock times only against itself, and its crossings are
asynchronous or, for ``clk_capture``, end at the pads, so no internal path
depends on the phase.

The port use below follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and
Usage Guide, section "Dynamic Phase Adjustment". That guide could not be
read for this design, so every line of the table is assumed and must be
checked against it before the image goes to a board.

==================  ===============================================================
PLL input           Use (assumed)
==================  ===============================================================
``PHASESEL[1:0]``   ``2'b00`` selects CLKOS, tied
``PHASEDIR``        0 delays (later), 1 advances (earlier)
``PHASESTEP``       idles high. One step is a low pulse of 4 ``clk_osc`` cycles
                    (160 ns) and takes effect at the rising edge that ends it
``PHASELOADREG``    held low
``RST``             high returns the PLL to its built phase and drops ``LOCK``
==================  ===============================================================

``PHASEDIR`` is set 4 cycles before the pulse and held for 4 cycles after
it, and one cycle decides the next step, so a step takes 13 ``clk_osc``
cycles (520 ns) and consecutive pulses are 9 cycles apart. The whole
``clk_capture`` range of 19 steps is crossed in 9.9 us.

Phase controller
~~~~~~~~~~~~~~~~

Both controllers run on ``clk_osc``, which no PLL can stop, and are the
only logic of the ``ref`` domain. That domain has no reset. The offset, the
trained flag, the trained offset and every other register of the controller
take their values from configuration alone, so that no logic reset can
leave a controller and its PLL in disagreement. At configuration the offset
is 0 and the first lock needs no PLL reset.

A trainer moves the phase through a four-phase level handshake whose idle
values are its reset values, so a trainer reset in the middle of a request
is harmless. The ``capture_`` signals serve the SDRAM trainer and the
``usb_phase_`` signals the bridge trainer.

=============================  =========  ========  ===================================================
Signal                         Direction  Width     Meaning
=============================  =========  ========  ===================================================
``*_request``                  in         1         level, a move is wanted
``*_request_offset``           in         8         signed offset, stable while ``request`` is high
``*_request_commit``           in         1         stable while ``request`` is high. When set, the
                                                    trained flag is set and the offset recorded as the
                                                    trained offset once the move is done
``*_acknowledge``              out        1         high once the move is done and the PLL locked, low
                                                    after ``request`` falls
``capture_offset``,            out        8         present offset
``usb_phase_offset``
``*_trained``                  out        1         a committed move has been made since configuration
``*_trained_offset``           out        8         offset of the last committed move
=============================  =========  ========  ===================================================

A requested offset outside the range is clamped to it. The controller steps
one fine step at a time toward the target and updates the offset at the
rising edge of each pulse. A trainer that was reset waits for
``acknowledge`` low before it makes a new request. A request withdrawn in
the middle of a move still completes the move, and it is not acknowledged.

Loss of lock
~~~~~~~~~~~~

The usage guide could not be read here, so the phase of a PLL after a loss
of lock is taken as unknown. When lock returns after a loss, the controller
holds the PLL's ``RST`` high for 16 ``clk_osc`` cycles and clears its offset
in the same cycle. It then waits for lock and, if the trained flag is set,
steps back to the trained offset. Only then does ``restored`` rise. The
drop of ``LOCK`` that the controller causes with its own reset is not a new
loss, and neither is the time before the PLL locks again. ``LOCK`` is
assumed to fall while ``RST`` is held, and the controller accepts the new
lock only after it has seen it low.

A loss in the middle of a step pulse lets the pulse run to its full width,
because a shorter pulse is an illegal step. The step lands while the PLL is
unlocked and is undone by the reset that follows. An interrupted request
is served again once the phase is restored.

``restored`` is low from the loss until the restore ends, and at
configuration until the first lock. A trainer's own moves leave it high.

Crossings
---------

The outputs of PLL A and PLL B have no known phase relation, and ``clk_usb``
comes from the host. Every crossing below is asynchronous and uses a
synchronizer. Multi-bit values cross only as Gray pointers or as values held
stable by a handshake.

=============================  =========================  ================================================
Crossing                       From, to                   Method
=============================  =========================  ================================================
Weight stream                  sdram to engine, x4        64-bit async FIFO, Gray pointers, 512 entries
Stream and aux commands        engine to sdram, x4        async FIFOs
Aux return words               sdram to engine, x4        async FIFO
Abort, ready, peer reset       engine and sdram, x4       level signals, two-flop synchronizers
Host receive and transmit      usb and engine             async FIFO each way
Register access                engine and bus             request and acknowledge handshake, data held
Counter snapshot               sdram to bus               toggle request, shadow held until the next one
Reinitialise                   bus to sdram, x4           toggle pulse synchronizer
Link activity                  usb to bus                 toggle flop reset at power-up only, synchronizer
Lost link                      bus to engine              level synchronizer
Engine reset hold              sdram to engine reset      asynchronous assertion, synchronous release
Resets                         pin, PLL locks             per-domain synchronizer
Phase request                  trainer to ref, x2         level request through two flops, offset and
                                                          commit held until acknowledge falls
Phase acknowledge and state    ref to trainer, x2         level acknowledge through two flops, offset and
                                                          flags read only after it
Phase restored                 ref to sdram, bus, engine  asynchronous assertion with the other reset
                               and usb resets             requests, synchronous release
=============================  =========================  ================================================

Asynchronous FIFOs
~~~~~~~~~~~~~~~~~~

Both asynchronous FIFOs (``async_fifo`` in distributed RAM and
``async_fifo_bram``) take their pointers from the same two modules.
``fifo_write_pointer`` and ``fifo_read_pointer`` hold each side's reset
synchronizer, binary and Gray pointers, the synchronized copy of the other
side's pointer, decoded by ``gray_sync``, and one half of a reset handshake.
The block RAM FIFO registers its full flag from the next pointers
(``REGISTERED_FULL``), because its write enable reaches the RAM through the
byte enables. In normal operation a pointer crosses through two flops and a
decode register, and the empty flag also takes the synchronized
``wr_open``, so throughput and latency are those of a plain Gray-pointer
FIFO.

Each side has its own asynchronous reset (``wr_arst``, ``rd_arst``), which is
the reset request of its own clock's domain. No register of a side is cleared
by the other domain's reset, and a side learns of a reset of the other side
only through two-flop synchronizers on its own clock.

=============  =====  ====================  ==========================================================
Register       Side   Reset                 Meaning
=============  =====  ====================  ==========================================================
``wr_open``    write  cleared by wr_arst    the write side accepts words
``wr_epoch``   write  none                  toggles once after each reset of the write side
``wr_echo``    write  none                  copy of ``rd_epoch``, taken while the write side is closed
                                            and sees ``rd_alive`` low
``rd_alive``   read   cleared by rd_arst    the read side keeps what is written
``rd_epoch``   read   none                  toggles once after each reset of the read side
``rd_echo``    read   none                  copy of ``wr_epoch``, taken once the older words are dropped
``rd_run``     read   none                  the read side offers words
=============  =====  ====================  ==========================================================

The write side accepts only while ``wr_open`` and the synchronized
``rd_alive`` are high. ``wr_open`` rises once the side is out of reset, the
read side is alive, ``rd_echo`` equals ``wr_epoch`` and ``wr_echo`` equals
``rd_epoch``. The read side offers words while ``rd_run`` and the
synchronized ``wr_open`` are high. It uses the synchronized epoch and echo
two cycles late, by when a pointer that left the write side at the same edge
has crossed and been decoded.

After its own reset the read side stays dead until the write side has echoed
the new read epoch. Then its pointer jumps to the synchronized write pointer,
which drops every word in between, and ``rd_alive`` rises. After a reset of
the write side the read side stops offering words at once. When the new
write epoch arrives its pointer jumps in the same way and it echoes the
epoch, and the write side opens only after it has seen that echo. After a
reset of either side the FIFO therefore comes back empty on both sides, and
about ten cycles of each clock pass before it accepts again.

The handshake is ordered as follows.

* Pointers have no reset. They start at zero at configuration and move only
  forwards, one Gray step per word or by the read side's jump. A reset
  asserts between the side's own edges and can cut an accept or a read short.
  The Gray pointer then keeps its old or its new value, because the two
  differ in one bit. The binary copy can be torn, so it is reloaded from the
  decoded Gray pointer at every edge while the side's reset lasts, which is
  at least three edges.
* The jump is taken from a register, never together with a read, so no reset
  can tear it. It is taken only while the write side is closed. A closed
  write side shows full and no free entries whatever read pointer it
  samples, and it opens only on an echo or ``rd_alive`` that left the read
  side after the jump.
* ``wr_open`` and ``rd_alive`` fall at the assertion of the side's reset, also
  with its clock stopped, and stay low until the other side has answered with
  its echo. A reset shorter than a period of the other clock is therefore
  still seen, and the side cannot reopen before the other side has dropped
  the older words.
* An epoch toggles only once the toggle before it has been echoed. Two resets
  in quick succession would otherwise toggle it back to a value that the
  other side has already echoed, and the handshake would end before the
  other side had acted on the second reset.
* A write cut short by the write side's reset moves the write pointer at the
  first write edge after ``wr_open`` has fallen, so the read side sees
  ``wr_open`` low no later than that pointer step and never offers the torn
  entry. Words that the write side takes in the two edges before it sees
  ``rd_alive`` fall are dropped with the rest, because ``wr_echo`` leaves the
  write side only after it has closed.

A port in the domain whose reset asserts blocks at once. The FIFO side in the
other domain blocks two of its own edges later, and the words that it takes
in those edges are dropped.

Every crossing must match a row of ``constraints/crossings.tsv`` in the
synthesized netlist, and every routed crossing must stay within the row's
bound. ``make crossings-netlist`` runs the first check in continuous
integration. It finds the clock of every flop, block RAM port and distributed
RAM by tracing the clock net back to a PLL output or a clock pin, and follows
every flop input back through LUTs, carry cells and distributed RAM reads to
the flops that drive it. A path from a flop of one clock to a flop of another
must match a row by its source (cell, net and source file) and its endpoint
(cell and port). A path through logic, such as a LUT fed from two domains or
from several flops, is accepted only where the row states why the value
cannot be sampled while it changes. Reset rows take only asynchronous resets,
and no other row takes one. A distributed RAM read into another domain must
take its address from the reading domain. Inputs from pins and the PLL lock
outputs are not flops, so the check does not match them.

===========================  =====  ================================================
Row                          Kind   Logic accepted because
===========================  =====  ================================================
asynchronous reset requests  reset  a request clears flops of its own domain only,
                                    each also held by that domain's synchronized
                                    reset
synchronizer first stage     sync   none accepted
fifo read side alive         sync   none accepted
register request held        held   none accepted
register answer held         held   ``bus_rdata`` is held until the request drops,
                                    and the engine selects it
error record to uart         held   none accepted
counter shadow               held   the shadow changes only at a snapshot, and the
                                    bus address selects it
fifo storage                 held   a word is read after its pointer has crossed,
                                    with a read address of the reading domain
phase restored reset hold    reset  ``restored`` joins the other reset requests and
                                    changes once per loss of lock
phase request held           held   the trainer holds offset and commit until
                                    acknowledge falls, and the controller loads
                                    them only under the synchronized request
===========================  =====  ================================================

The same check follows every asynchronous clear. The clear net of each flop
with an asynchronous clear or preset (``TRELLIS_FF`` with ``SRMODE`` set to
``ASYNC``) is traced back through logic to flops, pins and PLL lock outputs.
A source is foreign to the flop when it is a flop of another clock, a pin or
a lock output, unless a source row of ``constraints/reset_paths.tsv`` names
it as a reset request of the flop's clock. A flop with a foreign source
passes only if every register of its own clock that its output reaches
through logic is cleared by the same sources or more. Block RAM and
distributed RAM write ports of that clock count as registers without a
clear, and a distributed RAM read is followed to its output like a LUT.
A clear input of another flop is not followed, because that flop is checked
on its own. Each other path needs a path row with its written reason. The
check fails on a path without a row, on a row that matches nothing, and on a
clear net that it cannot trace.

The rule exists because a clear from another domain can arrive at any point
of the flop's clock period. Registers of that clock that read the cleared
flop and are not cleared with it can then take the old value at some flops
and the cleared value at others in the same edge.

======================  ==========================================  =====================
Source row              Source                                      Clocks it resets
======================  ==========================================  =====================
board reset             ``rst_n`` pin                               every clock
pll a lock              PLL A ``LOCK``                              sdram, bus, engine
pll b lock              PLL B ``LOCK``                              engine
pll c lock              PLL C ``LOCK``                              usb
capture phase restored  ``capture_restored``                        sdram, bus
bridge phase restored   ``usb_restored``                            usb
engine hold             ``engine_hold`` (sdram flop)                engine
link lost               ``link_lost`` and ``link.state`` (bus)      usb
======================  ==========================================  =====================

The offset, trained flag and trained offset leave the ``ref`` domain under
the same rule. They change only while a trainer's request is open, or while
the controller restores its PLL and holds the domains on that clock in
reset. A reader on the moving clock therefore samples them after the
synchronized acknowledge or in the first cycle after its own reset ends,
and a step comes at most every 13 ``clk_osc`` cycles, far longer than its
two-flop delay. A reader in any other domain, such as the bus domain for
``usb_phase_offset``, needs a copy held by a reader on the moving clock.
The rows for those reads belong to their readers.

nextpnr reports paths between clock domains but has no working false path,
so ``make crossings`` bounds the routed delay of every crossing from the
routed design. No synchronizer's first flop may be reached through more than
one LUT level, and a Gray pointer's bits must arrive within one period of the
faster clock of each other. A crossing through logic has no net of its own
between the two clocks, so that report bounds it only as the worst path of
its clock pair.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its
own clock. A reset request clears flops of its own domain only. An async
FIFO side takes its own domain's request, and a reset of the other side
reaches it through the handshake of the Asynchronous FIFOs section. No port
accepts a transfer while the logic behind it is in reset, apart from the two
synchronizer edges of a FIFO side in another domain, whose words are
dropped.

===========  ==================================================  ==================================================
Domain       Reset by                                            Effect on the domains it talks to
===========  ==================================================  ==================================================
sdram        the reset pin, PLL A lock, or PLL A's phase         the engine domain is reset with it and released
             controller not restored. A channel is also          as below. A reinitialise halts the channel's
             reinitialised by ``SDRAM_CTRL``, which is not a     jobs with ``CHANNEL_RESET`` and completes its
             reset but reruns initialisation                     accepted writes, read-backs and descriptor
                                                                 reads. SDRAM contents are lost only by a
                                                                 power-up reset
bus          the reset pin, PLL A lock, or PLL A's phase         a register request held by the engine is served
             controller not restored
                                                                 after the reset. The link monitor starts again,
                                                                 so the usb domain is held and ``usb_rst_n``
                                                                 pulses
engine       the reset pin, PLL A or PLL B lock, or the sdram    each controller drops its queued commands, its
             domain reset. Released only after every             stream and its load, and keeps refreshing
             controller reports idle
usb          the reset pin, PLL C lock, PLL C's phase            the dispatcher and result merge return to a
             controller not restored, or a stopped bridge        frame boundary and the lost-link abort runs
             clock seen by the link monitor
ref          never, configuration only                           none
===========  ==================================================  ==================================================

A reset of one domain is an abort on every domain it talks to. Handshakes are
level signals whose reset value means idle.

The phase controllers hold the domains on a moving clock in reset until
their PLL is restored. After a loss of lock of PLL A, the sdram domain, and
with it the bus and engine domains, leaves reset only once ``clk_capture``
is back at its trained offset, so no SDRAM command is issued while the
capture phase is wrong. The usb domain waits for PLL C's controller in the
same way. PLL A's reset also stops ``clk_sdram``, ``clk_bus`` and PLL B's
reference for its 16 cycles, which those domains only see as a longer loss
of lock.

``usb_rst_n`` is cleared asynchronously by the bus domain reset and set again
by a 1 ms count on ``clk_bus``. PLL A can stop ``clk_bus`` when it loses lock,
and a synchronous clear would then leave the bridge running until the clock
came back.

Floorplan
---------

The block RAM sites of the device lie in rows 22, 46, 70 and 82, 52 sites
each in nextpnr's chip database. The clock quadrants of the Trellis database
split the die between columns 67 and 68 and between rows 46 and 47, which
leaves 28 sites of each row on the left and 24 on the right. Each channel
takes the quadrant beside its pins: channel 0 upper left, 1 lower left, 2
upper right and 3 lower right. The upper channels use rows 22 and 46, the
lower ones rows 82 and 70.

A channel has 37 block RAMs: 2 in the stream FIFO, 32 activation columns and
one scale store in the activation bank, and 2 for the accumulator results.
They fill the whole outer row of the quadrant and the rest of the inner row,
taken from the pin edge inward in that order. The block RAMs of the bridge
FIFOs (``host.rx_fifo``, ``host.tx_fifo``) take the free sites nearest the
quadrant split, in row 46 first and then in row 70, close to the host logic
at the top centre. The netlist has 150 block RAMs
against the 156 of the requirement's table, and the sequencer and the
register side use none.

=====  =====  =====  ====  ====  ==================
Row    Side   Sites  Used  Free  Cells
=====  =====  =====  ====  ====  ==================
22     left   28     28    0     channel 0
22     right  24     24    0     channel 2
46     left   28     10    18    channel 0 (9), host (1)
46     right  24     14    10    channel 2 (13), host (1)
70     left   28     9     19    channel 1
70     right  24     13    11    channel 3
82     left   28     28    0     channel 1
82     right  24     24    0     channel 3
=====  =====  =====  ====  ====  ==================

The activation write bus and the result streams cross half the die and are
registered at each end.

``flow/floorplan.py`` binds every block RAM to its site with user strength.
Block RAMs are grouped by the instance that holds them (``channel2.bank``,
``host``), never by the name yosys gives the RAM cell, and each unit's RAMs
fill its rows in natural name order. Before binding, the script prints the
table above. It stops nextpnr, naming the unit, if a unit has fewer RAMs
than the plan, if a RAM belongs to a unit that has no row in the plan, if a
planned row half does not have exactly 28 or 24 sites, or if a site would
be used twice.

Logic cells follow the same rule. The first instance below the channel
decides the rule of a cell:

===========================================================  ==========================
Instance below ``channelN``                                  Placement
===========================================================  ==========================
``unpack``, ``bank``, ``array``, ``accumulator``, ``top1``   channel N's clock quadrant
stream and aux FIFOs, level synchronizers, ``engine_reset``  channel N's clock quadrant
cells of ``mxv_channel`` itself (abort copies, port switch)  channel N's clock quadrant
``controller``, ``phy``                                      free, beside the pins
===========================================================  ==========================

A cell under a channel instance that the table does not name stops nextpnr
with the unit's name, and so does a channel without any cell of one of the
five engine units. Logic outside the channels is free, except the
``act_near`` registers of the top level, which join the quadrant of the
channel whose bits they drive. ``flow/floorplan_regions.py`` runs the block
RAM script and holds every quadrant cell in a region that is exactly the
clock quadrant. Cells that nextpnr packs together (a LUT and the flip-flop
on its output, a carry chain, a distributed RAM and its write port) must
share a region, so a cluster whose cells name two channels is left free and
listed in the log. This is the flow's default pre-place script
(``FLOORPLAN`` in the Makefile). ``make pnr`` reads the routed placement
with ``tools/placement_png.py --shares --target 95`` and fails if any of the
five engine units of a channel has less than 95% of its cells inside its
quadrant.
