Flash and boot control
======================

The SPI flash holds two bitstreams of the card, the golden image at address 0
and an update above it, and a boot record that says whether the update may be
started. Both images are built from the same RTL. The golden image reads the
boot record at start-up and, while the record allows it, records an attempt
and reloads the device from the update through ``prog_n``. The update then
waits for the host, which checks the image over the link and confirms the
attempt with a register write. An update that fails to load, or that is not
confirmed within ``CONFIRM_TIMEOUT``, hands the device back to the golden
image. After ``ATTEMPT_LIMIT`` unconfirmed attempts in a row the golden image
stays.

``flash_ctrl`` gives the host access to the flash through the ``FLASH_*``
registers and serves the requests of ``boot_ctrl``. ``boot_ctrl`` runs the
start-up sequence and reports it in the ``BOOT_*`` registers. Both run on
``clk_bus`` (50 MHz) with the synchronous reset ``rst_bus``.

Flash layout
------------

The flash is a 128-Mbit SPI NOR part with 64 KiB sectors and 256-byte pages.

=====================  =====================  =======  ===========================
Region                 Byte addresses         Sectors  Contents
=====================  =====================  =======  ===========================
Golden image           0x000000 to 0x3FFFFF   0-63     golden bitstream
Update image           0x400000 to 0x7FFFFF   64-127   update bitstream
Boot record            0x800000 to 0x80FFFF   128      boot record in its first page
Unused                 0x810000 to 0xFFFFFF   129-255  left erased
=====================  =====================  =======  ===========================

An uncompressed LFE5U-85F bitstream from ``ecppack`` is 1,927,725 bytes
(15.4 Mbit) for a minimal design, and every used block RAM adds its
initialisation data, about 2.3 KB each. This design packs to 2,275,425 bytes
uncompressed, 54% of the 4,194,304 bytes of an image region, and to about
1.5 MB compressed, so either form fits.

The golden image is written at address 0 before the card ships, through the
JTAG port and outside this design. The design never erases or programs it.

SPI interface
-------------

The flash is driven in SPI mode 0 on one data line. The flash clock is
``clk_bus`` divided by 4 (12.5 MHz) and leaves on the configuration clock pin
through the ``USRMCLK`` primitive. A bit takes four bus cycles, two with the
clock low and two with it high. ``flash_mosi`` changes with the falling edge,
and ``flash_miso`` is sampled at the bus edge that raises the clock, two bus
cycles (40 ns) after the falling edge that made the flash drive it.

====================================================  ==============
Timing at the register outputs                        Value
====================================================  ==============
Clock period                                          80 ns
``flash_cs_n`` low to the first rising clock edge     40 ns
Last rising clock edge to ``flash_cs_n`` high         60 ns
Last falling clock edge to ``flash_cs_n`` high        20 ns
``flash_cs_n`` high between two transactions          at least 180 ns
``flash_mosi`` setup and hold at the rising edge      40 ns each
====================================================  ==============

Each byte is a separate shift, and the clock stays low for two extra bus
cycles between the bytes of one transaction. A 256-byte read takes about
180 us.

The pin timing follows from these register edges. In the routed design
``flash_cs_n`` and ``flash_mosi`` leave from fabric registers, ``flash_miso``
is sampled by a fabric register at its M input, and the clock leaves through
``USRMCLK``, so every path has a fabric route. ``make budget`` takes the
routes from the routed report, the cell delays from the speed 8 timing
database and the rest from the assumed figures, and fails on a negative
margin. The figures are from the release-1.0 routed seed 1 (f3322c3), in the
run record of the interface budgets.

=============================================  ===============  ==============================================
Figure                                         Value (ns)       Source
=============================================  ===============  ==============================================
register clock to output                       0.329 to 0.395   database ``SLOGICB`` CLK to Q0
``spi_clk`` route to ``USRMCLK``               4.638 to 4.704   routed report
``USRMCLK`` to the clock pin                   1.8 to 7.0       assumed
``flash_cs_n`` route                           4.123 to 4.189   routed report
``flash_mosi`` route                           4.673 to 4.739   routed report
output buffer                                  1.819 to 2.193   database ``PIO:IOTYPE=LVCMOS33`` PADDO to PAD
input buffer                                   0.921 to 0.970   database ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI
``flash_miso`` route to the sampling register  3.658            routed report
sampling register setup, hold at M             0.000, 0.231     database ``SLOGICB`` M0
board flight, each way                         0.2 to 1.0       assumed
flash clock low to output valid (tV)           8.0              assumed
flash output hold (tHO)                        0.0              assumed
flash data in setup, hold (tDVCH, tCHDX)       2.0, 5.0         assumed
flash CS# setup, hold (tSLCH, tCHSH)           5.0, 5.0         assumed
=============================================  ===============  ==============================================

The clock thus reaches the flash 6.967 to 13.099 ns after its register edge.
A read bit is sampled two bus cycles (40 ns) after the falling edge that
launched it, and the next falling edge follows two cycles after the sample.
``flash_mosi`` changes with the falling edge, two cycles before the rising
one, and ``flash_cs_n`` falls two cycles before the first rising edge and
rises three cycles after the last.

======================  ==================================================  ===========
Check                   Arithmetic                                          Margin (ns)
======================  ==================================================  ===========
read data setup         40 - 13.099 - 8.0 - (1.0 + 0.970 + 3.658)           13.273
read data hold          40 + 6.967 + 0.0 + (0.2 + 0.921 + 3.658) - 0.231    51.515
write data setup        40 + 6.967 - 8.327 - 2.0                            36.640
write data hold         40 + 7.021 - 13.099 - 5.0                           28.922
chip select setup       40 + 6.967 - 7.777 - 5.0                            34.190
chip select hold        60 + 6.471 - 13.099 - 5.0                           48.372
======================  ==================================================  ===========

``flash_wp_n`` and ``flash_hold_n`` are held high.

Flash controller registers
--------------------------

The registers sit in the ``0x1200`` window. Addresses are word offsets within
it.

===========  ================  ====  ===============================================================
Offset       Name              Type  Content
===========  ================  ====  ===============================================================
0x00         ``FLASH_ADDR``    RW    byte address 23..0
0x01         ``FLASH_LEN``     RW    byte count 8..0, 1 to 256 for ``READ``, ``FAST_READ`` and ``PP``
0x02         ``FLASH_CMD``     RW    opcode 7..0, new status register value 15..8 (``WRSR`` only).
                                     A write starts the command
0x03         ``FLASH_STATUS``  RO    see below
0x40-0x7F    ``FLASH_DATA``    RW    page buffer. Byte ``n`` of a transfer is byte ``n mod 4`` of
                                     the word at offset ``0x40 + n/4``
===========  ================  ====  ===============================================================

=======  ==========  ==============================================================
Bits     Field       Meaning in ``FLASH_STATUS``
=======  ==========  ==============================================================
0        busy        a host command is waiting or running
1        done        the last host command finished without error
2        error       the last host command was refused or timed out
7..4     code        error code of the last host command, 0 when none
15..8    status      status register byte read by the last ``RDSR`` command
16       boot        a command of ``boot_ctrl`` is running
17       hold        ``boot_hold`` is high, no command starts until the ``prog_n``
                     pulse has ended
=======  ==========  ==============================================================

Reads of other offsets return ``0xDEADBEEF``. Every register write to the
window is ignored while busy is set. ``done``, ``error`` and ``code`` are
cleared by the next write to ``FLASH_CMD``. The page buffer is not cleared by
reset.

Commands
~~~~~~~~

A write to ``FLASH_CMD`` takes ``FLASH_ADDR`` and ``FLASH_LEN`` as they are at
that moment. A command that is accepted sets busy at once and runs to its end
without further host action. Every command except ``RDSR`` starts by polling
the status register until its write-in-progress bit (bit 0) is clear. Erase,
program and status writes send their own ``WREN`` and end with the same poll,
so done means that the part has finished.

======  ==============  ==============================================================
Opcode  Name            Sequence on the SPI bus
======  ==============  ==============================================================
0x03    ``READ``        poll, then ``03``, 3 address bytes, ``FLASH_LEN`` bytes into the
                        page buffer from byte 0
0x0B    ``FAST_READ``   poll, then ``0B``, 3 address bytes, one dummy byte, ``FLASH_LEN``
                        bytes into the page buffer from byte 0
0x05    ``RDSR``        ``05`` and one byte into the status field of ``FLASH_STATUS``
0x01    ``WRSR``        poll, ``06``, then ``01`` and the value of ``FLASH_CMD`` 15..8,
                        then poll
0xD8    ``SE``          poll, ``06``, then ``D8`` and 3 address bytes, then poll
0x02    ``PP``          poll, ``06``, then ``02``, 3 address bytes and ``FLASH_LEN`` bytes
                        from byte 0 of the page buffer, then poll
======  ==============  ==============================================================

Each poll is a separate ``05`` transaction of two bytes. Address bytes are
sent most significant first. Every byte that is not a command, an address or
data is sent as ``0x00``. The host never sends ``WREN`` (0x06) on its own.

A command is refused, with error set and nothing sent to the flash, by the
first of these rules that it breaks:

====  =================  =====================================================================
Code  Name               Rule
====  =================  =====================================================================
1     ``BAD_COMMAND``    the opcode is not one of the six above
2     ``BAD_LENGTH``     ``READ``, ``FAST_READ`` or ``PP`` with a length of 0 or above 256, or a
                         ``PP`` whose bytes would pass the end of the page of ``FLASH_ADDR``
3     ``PROTECTED``      ``SE`` or ``PP`` with ``FLASH_ADDR`` below 0x400000 or above 0x80FFFF
4     ``UNPROTECT``      ``WRSR`` with a value that does not protect the golden image, see below
5     ``TIMEOUT``        a poll still saw bit 0 set after ``BUSY_TIMEOUT`` bus cycles (not a
                         refusal, the command ends there)
====  =================  =====================================================================

``BUSY_TIMEOUT`` is a parameter of ``flash_ctrl``, 200,000,000 cycles (4 s) by
default and at most 2^28 - 1. It is counted separately for each poll.

A read may run past 0xFFFFFF. The part is ASSUMED to continue at address 0.

Golden image protection
-----------------------

The golden image is protected twice. ``flash_ctrl`` refuses every erase and
program below 0x400000, and since ``SE`` acts on the sector of its address and
``PP`` stays in its page, the check on ``FLASH_ADDR`` covers every byte that
the command can change. Erase and program of the unused region are refused as
well.

The flash's own block protection is set once by the host with ``WRSR 0x34``,
which protects the lower 4 MiB. The status register bits below are ASSUMED for
a generic part, with the complement bit of a second status register at 0.

====  ======  ===============================================================
Bit   Name    Use
====  ======  ===============================================================
0     WIP     write in progress
1     WEL     write enable latch
4..2  BP2-0   protected size
5     TB      1: the protected area starts at address 0
6     SEC     0: the protected size counts in 64 KiB blocks
7     SRP     status register protect, no effect while ``flash_wp_n`` is high
====  ======  ===============================================================

=======  ====  ======================
BP2-0    TB    Protected (ASSUMED)
=======  ====  ======================
101      1     0x000000 to 0x3FFFFF
110      1     0x000000 to 0x7FFFFF
111      x     the whole array
=======  ====  ======================

``flash_ctrl`` accepts a ``WRSR`` value only if SEC is 0 and either BP2-0 is
111, or TB is 1 and BP2-0 is 101 or above. Any other value would clear the protection
of the golden image and is refused with ``UNPROTECT``. Note that 110 also
protects the update and 111 the boot record, so erase and program there are
then ignored by the part. The controller does not detect this, and the host
finds it by reading back.

Boot record
-----------

The boot record is the first page of sector 128. Words are little-endian.

==========  ==========  ===================================================================
Bytes       Name        Content
==========  ==========  ===================================================================
0-3         magic       0x424F4F54. Any other value means there is no record
4-7         flags       bit 0 is 0 when the host has verified the update. Bits 31..1 are
                        written as 1 and ignored
8-11        version     the update's version, reported only
12-15       length      the update's length in bytes, reported only
16-255      slots       240 attempt slots, one byte each, slot ``i`` at byte ``16 + i``
==========  ==========  ===================================================================

The rest of the sector stays erased. Because programming can only clear bits,
a slot moves through three values without an erase:

=====  =============================================================
Value  Meaning
=====  =============================================================
0xFF   free
0xFE   an attempt was recorded by the golden image (bit 0 cleared)
0xFC   the host confirmed the attempt through the update (bit 1 cleared)
=====  =============================================================

``boot_ctrl`` reads the slots in order up to the first one whose bit 0 is 1.
The slots before it are used, and those after it are ignored. The run is the
number of consecutive used slots at the end of that list whose bit 1 is still
1, that is the unconfirmed attempts since the last confirmed one.
``ATTEMPT_LIMIT`` is 3.

Boot control registers
----------------------

The registers sit in the ``0x1300`` window. Addresses are word offsets within
it.

======  =================  ====  ==========================================================
Offset  Name               Type  Content
======  =================  ====  ==========================================================
0x00    ``BOOT_STATUS``    RO    see below
0x01    ``BOOT_SLOTS``     RO    used slots 7..0, run 15..8, slot of this boot 23..16
                                 (0xFF when none), ``ATTEMPT_LIMIT`` 31..24. Used slots
                                 and run are as read from the record, before the slot
                                 of this boot is written
0x02    ``BOOT_MAGIC``     RO    record bytes 0-3 as read
0x03    ``BOOT_FLAGS``     RO    record bytes 4-7 as read
0x04    ``BOOT_VERSION``   RO    record bytes 8-11 as read
0x05    ``BOOT_LENGTH``    RO    record bytes 12-15 as read
0x06    ``BOOT_CTRL``      WO    one of the keys below. Other values are ignored
0x07    ``BOOT_WAIT``      RO    bus cycles counted toward ``CONFIRM_TIMEOUT``
======  =================  ====  ==========================================================

Reads of ``BOOT_CTRL`` and of other offsets return ``0xDEADBEEF``. The record
registers are 0 after reset and after a restart, and fill while the record is
read. ``BOOT_WAIT`` is 0 after reset and in the golden image. It counts while
the update waits for its confirmation and keeps its value once the wait ends.

==============  ===========  ==============================================================
Key             Name         Effect of a write to ``BOOT_CTRL``
==============  ===========  ==============================================================
``0xB0070001``  restart      golden: reruns the sequence once it has ended.
                             update: reloads the device, see below
``0xB0070002``  confirm      update: confirms the slot of this boot while the image waits.
                             Ignored in the golden image
==============  ===========  ==============================================================

=======  ==================  ==================================================================
Bits     Field               Meaning in ``BOOT_STATUS``
=======  ==================  ==================================================================
0        golden              this is the golden image (also ``led[6]`` and ``VERSION`` bit 31)
1        running             the sequence has not ended. This includes the wait for the
                             confirmation, the slot writes and the ``prog_n`` pulse
2        record valid        the magic matched
3        verified            the magic matched and flags bit 0 is 0
4        attempt failed      golden only: the last used slot was not confirmed
5        pulsed              ``prog_n`` has been pulsed since reset
6        waiting             update only: the image waits for the confirm key and
                             ``BOOT_WAIT`` counts
7        ready               ``image_ready`` as seen by ``boot_ctrl``
11..8    decision            see below
=======  ==================  ==================================================================

====  ==================  =================================================================
Code  Decision            Meaning
====  ==================  =================================================================
0     ``RUNNING``         no decision yet
1     ``JUMP``            golden: the attempt was recorded and ``prog_n`` pulsed
2     ``NO_RECORD``       golden: the magic did not match, the golden image stays
3     ``NOT_VERIFIED``    golden: flags bit 0 is 1, the golden image stays
4     ``RECORD_FULL``     golden: no free slot, the golden image stays
5     ``LIMIT``           golden: the run reached ``ATTEMPT_LIMIT``, the golden image stays
6     ``WRITE_FAILED``    the slot read back without the cleared bit
7     ``FLASH_ERROR``     a flash command of the sequence timed out
8     ``CONFIRMED``       update: the host confirmed and the slot of this boot reads 0xFC
9     ``NO_ATTEMPT``      update: no record, no used slot, or the last used slot is
                          already confirmed, so there is nothing to confirm
10    ``RELOAD``          update: the host asked for a reload and ``prog_n`` pulsed
11    ``WAITING``         update: the slot of this boot is not confirmed yet and the
                          image waits for the confirm key
12    ``TIMEOUT``         update: no confirmation within ``CONFIRM_TIMEOUT``, and
                          ``prog_n`` pulsed
====  ==================  =================================================================

In the update, ``WRITE_FAILED`` and ``FLASH_ERROR`` leave waiting set, and the
wait goes on. In the golden image they end the sequence.

Boot sequence
-------------

Golden image
~~~~~~~~~~~~

The sequence starts when ``rst_bus`` is released and again on a restart.

1. The record page is read (256 bytes from 0x800000), after a status poll as
   for every command.
2. If the magic does not match, the flags say not verified, no slot is free,
   or the run has reached ``ATTEMPT_LIMIT``, the decision is made in that
   order and the golden image stays.
3. Otherwise the first free slot is programmed with 0xFE and read back. If its
   bit 0 is still 1 the decision is ``WRITE_FAILED`` and the golden image
   stays, so that a record that cannot be written never causes a jump loop.
4. ``boot_ctrl`` raises ``boot_hold``, after which ``flash_ctrl`` starts no
   new command. Once no command runs, ``prog_n`` is driven low for
   ``PROG_PULSE`` bus cycles (1,000 by default, 20 us, at most 65,535). The
   device reloads from 0x400000.

If the device does not reload, ``prog_n`` and ``boot_hold`` are released after
the pulse and the status shows ``JUMP`` with pulsed set. A host command held
during the pulse then starts.

Update image
~~~~~~~~~~~~

1. The record page is read as in the golden image. If the read times out, the
   decision is ``FLASH_ERROR``, no slot is known, and the image goes on to the
   wait of step 3, which then only the timeout or a reload can end.
2. The slot of this boot is the last used slot. If the record is not valid,
   no slot is used, or the run is 0, the decision is ``NO_ATTEMPT``, nothing
   is written and no timeout runs. This is the case when the update was
   loaded through JTAG.
3. Otherwise the decision is ``WAITING``, waiting is set, and ``BOOT_WAIT``
   counts every bus cycle from 0.
4. The host opens a session, checks the image and writes the confirm key. The
   key is accepted while waiting and ready are both set and a slot is known.
   ``BOOT_WAIT`` stops, and the slot is programmed with 0xFC and read back.
   Bit 1 clear gives ``CONFIRMED`` and ends the sequence. Otherwise the
   decision is ``WRITE_FAILED`` or ``FLASH_ERROR``, the wait resumes with
   ``BOOT_WAIT`` where it stopped, and the host may write the key again.
   A key taken in the last counted cycle leaves no cycle to resume, so
   after a failed write the wait ends at once with ``TIMEOUT``.
5. If no key is accepted in the first ``CONFIRM_TIMEOUT`` cycles of the wait,
   the decision is ``TIMEOUT`` and ``prog_n`` is pulsed as in step 4 of the
   golden image. ``BOOT_WAIT`` then reads ``CONFIRM_TIMEOUT``. The update is
   packed with boot address 0, so the device loads the golden image.

``BOOT_WAIT`` counts the cycle in which a key is accepted, so a key accepted
in the last cycle of the wait also reads ``CONFIRM_TIMEOUT``. It never counts
past ``CONFIRM_TIMEOUT``. A confirmed update runs until the next power cycle
or reload.

``CONFIRM_TIMEOUT`` is a parameter of ``boot_ctrl`` in bus cycles,
3,000,000,000 (60 s) by default and from 1 to 2^32 - 1. It is counted from the
decision, not from power-up, and must still cover the start-up of the host,
because at power-up the host and the card start together. The check itself is
the host's own. It should exercise the paths that the appliance depends on,
for example a ``LOAD`` and ``READBACK`` on every channel and a short
``MATVEC`` compared with the model.

Confirmation and sessions
~~~~~~~~~~~~~~~~~~~~~~~~~

Register writes reach ``boot_ctrl`` only from ``REG_WRITE`` frames. The
receive rules of the interface manual (Interface, section "Receive rules",
rules 1 and 2 and the paragraph on a lost link) discard every frame except
``SESSION`` while no session is open, and every frame that carries another
session number. The confirm key can therefore only arrive through a register
write of an open session, and ``boot_ctrl`` needs no session input. The
session rules are unchanged. A write whose frame was accepted just before the
link was lost still takes effect, because the register request stays up
until it is answered.

Fallback
~~~~~~~~

Every start of the update through the golden image records a new slot, at
every power-up as well as after an installation, and each start needs its own
confirmation. An update that does not load, or that runs but is not
confirmed, leaves its slot at 0xFE, and the golden image finds the run one
longer at its next start. The golden image is reached in three ways:

* the update bitstream fails to load, and the device falls back to address 0
  (ASSUMED, see below);
* the update loads, but the host does not confirm in time, and the wait ends
  with ``TIMEOUT``;
* the host writes the restart key to the update.

After a reload of a confirmed update the run is 0, so the golden image records
a new attempt and loads the update again.

The golden image jumps again while the run is below ``ATTEMPT_LIMIT``. A
failed update is therefore tried three times, and the golden image then stays
with ``LIMIT`` and attempt failed set, also at every later power-up, until the
host rewrites the record. With the default timeout, an update that loads but
is never confirmed leaves the golden image in charge after about 3 x 60 s
plus the record reads and the loads of the device. The same three windows
give a host that starts slowly after a power-up a second and a third chance.
A host that misses all three leaves the golden image in charge, as for a
failed update.

Restart and reload
~~~~~~~~~~~~~~~~~~

In the golden image, the restart key reruns the sequence from step 1 once the
previous one has ended. It is ignored while the sequence runs. A reload that
bypasses the record does not exist in the golden image, because its
``prog_n`` pulse would start the update without a recorded attempt. The
confirm key has no effect in the golden image.

In the update image, the restart key is a reload request. It is accepted
while the image waits and once the sequence has ended, and ignored during the
record read, a slot write and a pulse. An accepted request stops the wait,
sets the decision to ``RELOAD`` and pulses ``prog_n`` as in step 4 of the
golden image. The device then loads the golden image, which runs its
sequence. The confirm key is ignored outside the wait, while ready is clear,
and when no slot is known.

Installing an update
~~~~~~~~~~~~~~~~~~~~

The host installs an update from either image with ``flash_ctrl`` commands:

1. Erase sector 128 (``SE`` at 0x800000), so that the golden image stays if
   power fails during the rest.
2. Erase the sectors of the update region that the new bitstream needs and
   program it page by page from 0x400000.
3. Read the region back and compare it with the bitstream.
4. Program the first 16 bytes of the record with the magic, flags
   0xFFFFFFFE, the version and the length.
5. Write the restart key to ``BOOT_CTRL``.
6. Once the update runs, open a new session, check the image and write the
   confirm key to ``BOOT_CTRL``. ``BOOT_STATUS`` shows ``CONFIRMED`` when the
   slot has been written.

When ``BOOT_SLOTS`` shows few free slots, the host rewrites the record with
steps 1 and 4 while the confirmed update runs.

Concurrent requests
-------------------

=======================================================  ====================================================
Requests that meet                                       Outcome
=======================================================  ====================================================
Host command and ``boot_ctrl`` command                   one runs at a time, a waiting host command goes
                                                         first. Each command is whole (poll, ``WREN``,
                                                         operation, poll), so they never interleave on the bus
Host command and ``boot_ctrl`` command taken in the      the host command runs first and the ``boot_ctrl``
same cycle                                               command follows it. The sequence and its decision
                                                         are those of a sequence without the host command
Host write to the window while busy                      ignored
Host read of ``FLASH_DATA`` during a ``READ``            returns the buffer as it is, partly filled
Host erase or program of sector 128 during a sequence    order free per command. The decision uses the
                                                         record as it was read in step 1
Host erase of sector 128 while the update waits          a later confirm programs the slot found in step 2
                                                         into the erased sector and gives ``CONFIRMED``. The
                                                         golden image then finds no record
``prog_n`` pulse and a running host command              the pulse waits until the command has ended
Host command taken before the deciding cycle             starts at once, runs to its end, and the pulse
                                                         follows it
Host command taken from the deciding cycle to the        accepted and held with busy set. ``flash_cs_n``
last cycle of the pulse                                  stays high while ``prog_n`` is low. The command
                                                         starts in the cycle after the pulse only if the
                                                         device has not reloaded, so after a reload it is
                                                         lost and the host sends it again
Restart key while the golden sequence runs               ignored
Confirm key in the last counted cycle of the wait        accepted, the slot is written, ``CONFIRMED`` and no
                                                         pulse. ``BOOT_WAIT`` reads ``CONFIRM_TIMEOUT``
Confirm key while the confirm write runs                 ignored, the write goes on
Flash error in the slot write or its read-back           ``FLASH_ERROR``. The golden image stays without a
                                                         pulse. The update resumes its wait, and a key taken
                                                         in the last counted cycle ends it with ``TIMEOUT``
Confirm key after the timeout or a reload request        ignored, the pulse goes on. This holds from the
                                                         cycle after the last counted one
Confirm key after a failed record read                   ignored, because no slot is known. The wait ends
                                                         with ``TIMEOUT`` or a reload request
Reload request in the last counted cycle of the wait     decision ``RELOAD``, one pulse. One cycle later the
                                                         request is ignored and the decision stays ``TIMEOUT``
Reload request while the update waits                    accepted, the wait ends with ``RELOAD``
Reload request during the record read or a slot write    ignored
Confirm key and reload request                           cannot meet, ``BOOT_CTRL`` takes one write at a time
Link lost after a ``REG_WRITE`` of a key was accepted    the write takes effect
=======================================================  ====================================================

The deciding cycle is the one in which ``boot_ctrl`` chooses to reload: the
last counted cycle of the wait in the update (for ``TIMEOUT``), the cycle in
which a reload request is taken, or the cycle in which ``boot_ctrl`` sees
``boot_cmd_done`` of the golden image's slot read-back (for ``JUMP``). ``boot_hold`` is high from the next cycle,
and a host command taken in the deciding cycle becomes pending only then.

Reset
-----

``rst_bus`` raises ``flash_cs_n``, stops the flash clock, releases ``prog_n``
and ``boot_hold`` and drops every waiting command. A command cut by the reset
is lost. The part is ASSUMED to ignore a program or status write whose chip
select rises inside a byte, and to finish an erase or program that had
already started. Since every command begins with a status poll, the first
command after reset waits for it. Both images run their sequence again after
the reset, from the record read. A register request made in the first cycle
after reset is served normally.

``rst_bus`` follows the board reset and the lock of PLL A. A reset during the
sequence has these outcomes:

=====================================  ==============================================================
Reset during                           Outcome
=====================================  ==============================================================
the record read                        the read is cut, and the sequence reads the record again
the update's wait for the confirm key  the wait ends without a pulse. The sequence finds the slot of
                                       this boot still unconfirmed and waits again, with ``BOOT_WAIT``
                                       counted from 0
a slot write or its read-back          the write is cut or completed by the part. The sequence then
                                       decides on the record as it reads it
the ``prog_n`` pulse                   ``prog_n`` rises at the first edge that takes the reset. A cut
                                       pulse can be shorter than the PROGRAMN minimum, so the device
                                       may or may not reload. If it does not, the golden image finds
                                       its slot used and unconfirmed, records an attempt in the next
                                       slot and pulses again, so the reset costs one attempt slot. The
                                       update finds its slot unconfirmed and waits again, and a reload
                                       request is lost, so the host sends it again
=====================================  ==============================================================

Flash pins through a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash pins change only at rising edges of ``clk_bus``, also through a
reset, and the select never changes at the same edge as the clock.
``rst_bus`` is asserted between edges, so registers that sample it directly
can take it at different edges and split a command between the pins. The
command sequencer of ``flash_ctrl``, ``flash_spi`` and the tristate of the
clock pin therefore see the assertion through one register
(``reset_seen``), and all of them take it at the same edge. A command that
the sequencer forms at that edge from a half-reset ``boot_ctrl`` or register
port is cleared at the next edge, before it reaches the pins. The release is
``rst_bus`` itself, which falls at an edge, so a request in the first cycle
after a reset is served. The register port takes ``rst_bus`` directly.

Counted from the edge that sets ``reset_seen``, the pins move as follows:

====  =============================================================================
Edge  Pins
====  =============================================================================
0     every register takes its normal step
1     ``spi_clk`` low. ``flash_cs_n`` high and ``flash_mosi`` low if ``spi_clk`` was
      already low
2     ``flash_cs_n`` high and ``flash_mosi`` low if they did not change at edge 1.
      ``USRMCLKTS`` high, which tristates the clock pin while it is low
====  =============================================================================

``flash_spi`` then counts its deselect time of 8 cycles before it takes a
command, so ``flash_cs_n`` stays high for at least 180 ns after a reset as
between two commands. This is the same scheme as the command reset register
of the SDRAM controller.

In release 2.0 the registers of ``flash_spi`` took ``rst_bus`` directly. In
a zero-delay simulation they all took it at the same edge, at which
``spi_clk`` fell and ``flash_cs_n`` rose together when the reset came in a
high phase of the clock. On the board the clock reaches the flash 6.967 to
13.099 ns after its register edge and the select 6.471 to 7.777 ns after
its own, so the select could rise with the clock still high. Registers that
took the reset one edge apart could also change the last bit of a command.

Checks
~~~~~~

The flash model reports every change of ``flash_cs_n``, the flash clock or
``flash_mosi`` that is not at a rising edge of ``clk_bus``, and every change
of the select and the clock at the same edge. The testbench connects
``clk_bus`` to the model, and the top-level testbench also reports a change
of the flash clock away from a bus clock edge. The variant
``smoke_flash_bus_reset`` forces the bus domain reset 5 ns after the first
rising edge of the flash clock, in the status poll of the boot read, and the
negative test ``+negative_reset=9`` tristates the clock pin at the
assertion, which both checks must report.

The boot control unit bench asserts the reset at 16 points in the record
read of both images, each ``n`` x 6.25 ns after a rising flash clock edge
inside an address or data byte (``n`` = 0 to 15). The points fall 1.25 ns
apart in the 20 ns bus period, and four fall in each bus cycle of a bit. At
each point the bench checks that the read was cut, that the model saw no
violation, and that the sequence then reads the record again and reaches its
decision (``JUMP`` in the golden image, ``CONFIRMED`` after a key in the
update). The top-level variants ``flash_reset_phase_00`` to
``flash_reset_phase_15`` force the bus domain reset at the same points of
the smoke case's boot read, with ``+flash_cut_read`` so that the model
requires a cut READ, a whole READ after it and a connected bus clock. The
whole session with its ``MATVEC`` then runs against the model. CI runs the
points 02, 05, 09 and 12, one in each bus cycle of a bit, and
``make phase-sweep`` runs all 16.

With ``+negative_split`` the unit bench raises the select at the edge that
lowers the clock, as the release 2.0 shifter did, and the run must fail. A
variant whose reset missed the READ, or whose bus clock was left open,
fails with a line such as ``ERROR flash: 0 READs cut inside a byte, 1 whole
READs after the last, bus clock never seen``.

The sweeps were run with the release 2.0 files of ``rtl/boot`` (2cf7281)
and with the present ones, each with this model and bench, in Icarus for
the unit bench and Verilator 5.046 for the variants:

=============================================  ===============================  ===============
Run                                            Release 2.0 ``rtl/boot``         Present
=============================================  ===============================  ===============
unit bench, 16 points, golden and update       10 of 16 points split the pins   0 of 16
``flash_reset_phase_00`` to ``_15``            10 of 16 fail                    16 of 16 pass
=============================================  ===============================  ===============

The failing points are 0 to 6 and 13 to 15, at which the first edge after
the assertion finds the clock high, for example::

    bus domain reset forced 31.25 ns after rising edge 67 of the flash clock, at 8031000
    ERROR flash at 8040000: chip select and clock changed at the same bus clock edge

The same bench covers the boot paths that no top-level case reaches:

============================================================  =======  ==============================================
Case                                                          Image    Expected
============================================================  =======  ==============================================
slot write times out                                          golden   ``FLASH_ERROR``, no pulse, slot 0xFF
read-back times out                                           golden   ``FLASH_ERROR``, no pulse, slot 0xFE
slot write or read-back times out, then a second key          update   ``FLASH_ERROR`` with waiting set and
                                                                       ``BOOT_WAIT`` resumed, then ``CONFIRMED``
key in the last counted cycle, then the slot write times out  update   ``TIMEOUT`` at once, one pulse,
                                                                       ``BOOT_WAIT`` = ``CONFIRM_TIMEOUT``
host ``READ`` one cycle before, in and after the cycle in     both     the host ``READ`` returns the magic, then
which ``flash_ctrl`` takes the slot write                              ``JUMP`` or ``CONFIRMED``
bus reset in the wait                                         update   ``WAITING`` with ``BOOT_WAIT`` from 0, then
                                                                       ``CONFIRMED``
bus reset in cycle 10 of the pulse                            both     ``prog_n`` high at once, then a second whole
                                                                       pulse. The golden image records slot 1
============================================================  =======  ==============================================

The key in the last counted cycle with a failed write runs past the bench's
watchdog on the release 2.0 ``boot_ctrl``, because its wait resumed with
every cycle counted and compared ``BOOT_WAIT`` for equality, so it would have
ended only after 2^32 cycles (86 s).

Module ports
------------

``flash_ctrl`` takes the ``FLASH_*`` window of ``reg_bus``, the requests of
``boot_ctrl`` and the flash pins. ``boot_ctrl`` takes the ``BOOT_*`` window
and drives the requests. The signals between the two have the same names on
both sides. ``reg_bus`` holds ``req`` until it sees ``ack``, and a one-cycle
request is served in the same way.

=======================  ===  =====  ==========================================================
Port                     Dir  Width  Function
=======================  ===  =====  ==========================================================
``req``                  in   1      request from ``reg_bus``, taken in a cycle where ``ack``
                                     is low
``we``                   in   1      write
``addr``                 in   8      word offset in the window
``wdata``                in   32     write data
``ack``                  out  1      one cycle, in the cycle after the request is taken
``rdata``                out  32     read data, valid with ``ack``
``boot_cmd_start``       in   1      one-cycle request of ``boot_ctrl``
``boot_cmd_write``       in   1      1: program ``boot_cmd_data`` at ``boot_cmd_addr``.
                                     0: read
``boot_cmd_addr``        in   24     byte address
``boot_cmd_len``         in   9      read length
``boot_cmd_data``        in   8      byte to program
``boot_cmd_rx_valid``    out  1      a read byte
``boot_cmd_rx_data``     out  8      the byte
``boot_cmd_done``        out  1      one cycle at the end of a ``boot_ctrl`` command
``boot_cmd_error``       out  1      the command timed out, with ``boot_cmd_done``
``boot_hold``            in   1      no command starts while it is high
``flash_idle``           out  1      no command running
``flash_cs_n``           out  1      pin
``flash_mosi``           out  1      pin
``flash_miso``           in   1      pin
``flash_wp_n``           out  1      pin, high
``flash_hold_n``         out  1      pin, high
``spi_clk``              out  1      the flash clock as fed to ``USRMCLK``
=======================  ===  =====  ==========================================================

``boot_ctrl`` has the same register bus ports and the ``boot_cmd_*``,
``boot_hold`` and ``flash_idle`` signals in the other direction, and these:

===================  ===  =====  ============================================================
Port                 Dir  Width  Function
===================  ===  =====  ============================================================
``image_ready``      in   1      asynchronous level, synchronized inside, gates the confirm key
``prog_n``           out  1      1 releases the open-drain pin, 0 pulls PROGRAMN low
``golden``           out  1      the value of ``GOLDEN``
===================  ===  =====  ============================================================

``boot_hold`` is high from the decision to pulse until the pulse ends.
``USRMCLK`` has no simulation model in the yosys library, so a testbench
supplies an empty module of that name and takes the flash clock from
``spi_clk``. The parameters ``BUSY_TIMEOUT`` of ``flash_ctrl`` and
``PROG_PULSE`` and ``CONFIRM_TIMEOUT`` of ``boot_ctrl`` may be lowered in
simulation.

Assumed device behaviour
------------------------

These points cannot be simulated and are ASSUMED. The multi-boot behaviour is
taken from the multi-boot section of the "ECP5 and ECP5-5G sysCONFIG Usage
Guide".

* At power-up the device loads the image at address 0.
* A ``prog_n`` pulse in an image packed with ``--bootaddr`` makes the device
  load the image at that address.
* If that load fails, the device falls back to the image at address 0.
* The device ignores ``prog_n`` pulses while it configures, and a pulse of
  20 us is longer than the minimum PROGRAMN low time.
* The flash clock through ``USRMCLK`` is usable in user mode with both SPI
  configuration ports disabled.

The flash is ASSUMED to be a generic 128-Mbit part with the commands above,
mode 0, 64 KiB sectors and 256-byte pages, an erased value of 0xFF,
programming that only clears bits, and the status register and block
protection given above. Its figures, also ASSUMED, are a ``READ`` clock of at
least 33 MHz, a clock-to-output time of at most 8 ns, chip select setup and
hold of at most 5 ns and deselect of at most 50 ns, a page program of at most
3 ms, a sector erase of at most 2 s and a status write of at most 15 ms.

Building the two images
-----------------------

The top level passes its parameter ``GOLDEN`` to ``boot_ctrl``. The two
images differ only in that parameter and in the boot address given to the
packer. ``make images`` builds both, each routed at the committed seed, and
then the factory flash image.

=============  ========================================  =========================================
Output         Source                                    Packed with
=============  ========================================  =========================================
golden image   ``build/synth``, ``GOLDEN`` 1             ``ecppack --compress --bootaddr 0x400000``
update image   ``build/update/synth``, ``GOLDEN`` 0      ``ecppack --compress --bootaddr 0``
flash image    both bitstreams and a boot record         ``tools/flash_image.py``
=============  ========================================  =========================================

``flow/synth.tcl`` takes ``GOLDEN`` from the environment and uses 1 when it
is not set, so the ordinary synthesis is the golden image. The update is
routed with the same seed, constraints and floorplan. Note that
``--bootaddr 0`` is not the same as no boot address. It also enables
multi-boot, and a pack with it differs from a plain pack in one control byte
and the CRC that covers it, so the update's reload goes to address 0.

``tools/flash_image.py`` writes ``flash.bin``, the whole 16 MiB part as a
programmer writes it: the golden bitstream at 0x000000, the update at
0x400000, each whole including its comment header, the boot record page at
0x800000, and 0xFF in every other byte. It refuses a region that is not
sector aligned, overlaps another or runs past the part, a bitstream larger
than its 4 MiB region or without the ECP5 preamble (0xFFFFBDB3) in its first
4 KiB, and netlists whose ``GOLDEN`` values are not 1 for the golden image
and 0 for the update.

The factory image carries a record for the shipped update rather than an
erased one. It holds the magic, flags 0xFFFFFFFE, the version as the update
reports it (``RELEASE``, with ``GOLDEN`` in bit 31), the length of the update
bitstream, and 240 free slots. The programmer verifies the part after
writing it, which is the check that flags bit 0 stands for. At the first
power-up the golden image records an attempt and loads the update, which then
waits for the host's confirmation as after any installation. With an erased
record the golden image would stay in charge until the host wrote a record,
and the update written at the factory would never start by itself.

In the release run (``runs/release-1.0.md``, seed 1) the golden bitstream
is 1,497,837 bytes and the update 1,501,530 bytes, both compressed, 36% of
their regions. On a seed that misses a clock ``make images`` fails at its
first routed run, because nextpnr stops and the flow packs only a run that
meets timing.
