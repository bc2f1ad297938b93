Pin and bank plan
=================

The LFE5U-85F in the CABGA756 package has 365 bonded user I/O pins in eight
banks. The design uses 286 of them, all LVCMOS33, and every bank is supplied
at 3.3 V on the board. The four SDRAM channels take both long sides, the USB
bridge and the housekeeping pins take the top edge, and the SPI flash uses
the configuration pins of bank 8 on the bottom edge.

The pin plan is frozen. The constraints are in ``constraints/mxv_top.lpf``
and ``tools/check_pins.py`` checks them against the port list of ``mxv_top``
and the Trellis I/O database of the device. Drive strength, slew rate and
pull settings are not part of the frozen plan and follow the interface
budgets.

Banks
-----

=====  ======  =====  ======  ====  ==============================================
Bank   Side    VCCIO  Bonded  Used  Use
=====  ======  =====  ======  ====  ==============================================
0      top     3.3 V  56      13    oscillator, reset, PROGRAMN drive, LEDs, UART
1      top     3.3 V  48      44    USB bridge
2      right   3.3 V  48      48    SDRAM channel 2
3      right   3.3 V  64      64    SDRAM channel 2 (top 8 pins), channel 3
4      bottom  3.3 V  24      0     spare
6      left    3.3 V  64      64    SDRAM channel 0 (top 8 pins), channel 1
7      left    3.3 V  48      48    SDRAM channel 0
8      bottom  3.3 V  13      5     SPI flash on the configuration pins
=====  ======  =====  ======  ====  ==============================================

The sides hold 104 pins on the top, 112 on each long side and 37 on the
bottom. The 79 unused pins are 43 in bank 0, 4 in bank 1, all 24 of bank 4
and 8 configuration pins of bank 8.

A pin's side is derived from the position of its pad in the device grid, as
given by the package table of the Trellis database. Row 0 is the top edge,
the last row (95) the bottom edge, column 0 the left edge and the last column
(126) the right edge. The rows are tested first. Every bonded pad of the
device lies on exactly one edge, and the check fails on a pad that lies on
none.

Interfaces
----------

=============================  ====  ======================  ======
Interface                      Pins  Banks                   Side
=============================  ====  ======================  ======
SDRAM channel 0 (``sd0_*``)    56    7, top 8 pins of 6      left
SDRAM channel 1 (``sd1_*``)    56    6                       left
SDRAM channel 2 (``sd2_*``)    56    2, top 8 pins of 3      right
SDRAM channel 3 (``sd3_*``)    56    3                       right
USB bridge (``usb_*``)         44    1                       top
Oscillator and housekeeping    13    0                       top
SPI flash (``flash_*``)        5     8                       bottom
Total                          286
=============================  ====  ======================  ======

SDRAM channels
~~~~~~~~~~~~~~

A channel has 32 DQ, 13 address, 2 bank address and 4 DQM pins, and CLK,
CKE, RAS#, CAS# and WE#, which is 56 pins. CS# of both parts is tied low on
the board, and the controller issues NOP where it would deselect. With CS#
a channel would need 57 pins, and two channels would need 114 of the 112
pins of a long side, so one channel would spill onto another edge.

Each long side is made of seven DQS groups of 16 pins. A channel takes three
whole groups and one half of the group at the top of bank 6 or bank 3. Three
byte lanes (eight DQ and their DQM) sit each inside one group, and the
address and command pins fill the rest of those groups. The fourth lane's
eight DQ fill the half group, and its DQM is placed on the adjacent pin of
the neighbouring group, because a lane of nine pins does not fit in eight.
The clock is placed on the 29th of the channel's 56 pins, counted from the
top, in the middle of the channel.

=======  =====  ===========================  =============================================
Channel  Clock  DQS group                    Contents
=======  =====  ===========================  =============================================
0        L2     LDQ17                        ``dq[7:0]``, ``dqm[0]``, ``cke``, ``ras_n``,
                                             ``cas_n``, ``we_n``, ``ba[1:0]``, ``a[0]``
0               LDQ29                        ``dq[15:8]``, ``dqm[1]``, ``clk``, ``a[6:1]``
0               LDQ41                        ``a[12:7]``, ``dq[23:16]``, ``dqm[2]``,
                                             ``dqm[3]`` (P7)
0               LDQ53, upper half            ``dq[31:24]``
1        Y4     LDQ53, lower half            ``dq[7:0]``
1               LDQ65                        ``dqm[0]`` (P2), ``dq[15:8]``, ``dqm[1]``,
                                             ``cke``, ``ras_n``, ``cas_n``, ``we_n``,
                                             ``ba[1:0]``
1               LDQ77                        ``a[5:0]``, ``clk``, ``dq[23:16]``, ``dqm[2]``
1               LDQ89                        ``a[12:6]``, ``dq[31:24]``, ``dqm[3]``
2        L31    RDQ17, RDQ29, RDQ41, RDQ53   as channel 0, ``dqm[3]`` on P26
3        Y29    RDQ53, RDQ65, RDQ77, RDQ89   as channel 1, ``dqm[0]`` on P31
=======  =====  ===========================  =============================================

The pin of every signal is in the constraints file. The lower corner PLL
inputs (AD1 and AD32) carry DQ of channels 1 and 3.

Clocks
~~~~~~

===========  ====  ================  ==========================================
Port         Pin   Function          Use
===========  ====  ================  ==========================================
``clk_osc``  B3    ULC_GPLL1T_IN     25 MHz reference of PLL A (upper left)
``usb_clk``  B29   URC_GPLL1T_IN     100 MHz bridge clock into PLL C (upper right)
===========  ====  ================  ==========================================

Both reach their PLL through the dedicated path from the pad to the PLL
reference input, without general routing. B4, the complement pin next to
the oscillator input, is left unused. B30, next to the bridge clock, carries
``usb_rst_n``, which changes only in a reset of the bus domain.

USB bridge and housekeeping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's 44 pins fill bank 1 from D18 to B30 (data, then byte enables,
then the strobes nearest the clock). Its four unused pins (E17, F17, A18 and
C18) are the primary clock inputs of the bank. The housekeeping pins are at
the left end of bank 0, next to the oscillator.

SPI flash
~~~~~~~~~

================  ====  =====================
Port              Pin   Function
================  ====  =====================
``flash_cs_n``    AG3   SN/CSN
``flash_mosi``    AK2   D0/MOSI/IO0
``flash_miso``    AJ2   D1/MISO/IO1
``flash_wp_n``    AM2   D2/IO2
``flash_hold_n``  AL1   D3/IO3
================  ====  =====================

The flash clock leaves on the dedicated configuration clock pin through the
USRMCLK primitive, so it has no port. Note that ``flash_hold_n`` is on D3,
the flash's IO3, and not on the pin whose function is named HOLDN (AJ3).

The constraints disable both SPI configuration ports (``SYSCONFIG
MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE``), so that the flash pins are
user I/O after configuration. With ``MASTER_SPI_PORT=ENABLE`` nextpnr warns
that USRMCLK will not function correctly. The same statement sets
``CONFIG_IOVOLTAGE=3.3``. Whenever this setting is present, nextpnr takes the
VCCIO of bank 8 from it and not from the I/O types, without a warning, so it
must stay 3.3.

I/O settings
------------

===============================================  ============================
Ports                                            Settings
===============================================  ============================
SDRAM ``clk``, ``cke``, commands, ``ba``, ``a``  ``SLEWRATE=FAST DRIVE=12``
SDRAM ``dq``, ``dqm``                            ``SLEWRATE=FAST DRIVE=8``
``rst_n``, ``uart_rx``, ``flash_miso``           ``PULLMODE=UP``
``prog_n``                                       ``OPENDRAIN=ON``
``clk_osc``                                      ``FREQUENCY`` 25 MHz
``usb_clk``                                      ``FREQUENCY`` 100 MHz
===============================================  ============================

Address, command and clock pins load both parts of a channel, while DQ and
DQM are point to point. All other pins keep the nextpnr defaults.

Check
-----

``python3 tools/check_pins.py [file.lpf]`` prints the used pins per bank and
per side and exits with 1 and one line per fault when any of these rules is
broken:

* Every port bit of ``mxv_top`` has exactly one LOCATE on a pin bonded in
  CABGA756 and an IO_TYPE of LVCMOS33, and no pin is used twice.
* No LOCATE or IOBUF names a port that ``mxv_top`` does not have.
* Each channel has exactly 56 pins, all on its planned side and in its
  planned banks, and the two channels of a shared bank do not interleave.
* Every bridge pin is on the top edge in bank 1.
* ``clk_osc`` and ``usb_clk`` are on the PLL inputs above and carry their
  FREQUENCY.
* Each flash pin is on its configuration function, and every other port is
  in bank 0.
* Neither SPI configuration port is enabled, and ``CONFIG_IOVOLTAGE``, when
  present, is 3.3.
* Every statement parses.

The port list comes from running yosys on ``rtl/mxv_top.v``. A missing tool,
RTL file or database ends the check with exit status 2. ``tests/test_pins.py``
runs the check on the good plan, on the bad plans in ``tests/cases/pins/``
and on mutations of the good plan, one per rule.

Several of these faults pass nextpnr 0.11.1 unnoticed. A pin used twice
passes the packer and fails only at placement. A LOCATE for a port that does
not exist and a statement with an unknown keyword (for example a misspelt
FREQUENCY) are ignored without a message. An LVCMOS25 input in a bank of
LVCMOS33 pins is accepted.
