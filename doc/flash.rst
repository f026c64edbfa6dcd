Flash
=====

The configuration flash holds the primary image, the golden image, the
board's identity sector, a boot count sector and, in its last page, a jump to
the golden image. The device
configures from address 0 at power-up and after every reboot. If the primary
image fails its CRC, the configuration engine follows the jump in the last
page and loads the golden image. An update only ever erases and programs the
primary region, so an interrupted or corrupted update leaves a board that
boots the golden image and can be updated again.

Device
------

The figures below are assumed. They are typical of 128 Mbit serial NOR flash
and must be checked against the fitted part.

.. list-table:: Assumed flash device
   :header-rows: 1

   * - Property
     - Value
   * - capacity
     - 128 Mbit (16 MiB), 3-byte addresses
   * - sector, block, page
     - 4 KiB, 64 KiB, 256 bytes
   * - read
     - 0x03, up to 50 MHz, and 0x0B fast read
   * - page program
     - 0x02, up to 256 bytes within one page
   * - sector and block erase
     - 0x20 and 0xD8
   * - write enable, read status
     - 0x06 and 0x05, status bit 0 busy
   * - erase time of a 64 KiB block
     - at most 2 s
   * - unique ID
     - 0x4B, four dummy bytes, then a 64-bit ID that differs between parts,
       most significant byte first

The updater drives the flash in single-bit SPI mode 0 at 25 MHz (clk_ctrl / 2)
on DQ0 and DQ1, with DQ2 and DQ3 held high as WP# and HOLD#. The clock leaves
through ``USRMCLK``. The updater uses only 0x03, 0x02, 0x20, 0xD8, 0x06, 0x05
and 0x4B. The configuration engine may read with 0x0B.

The unique ID command is an assumption about the fitted part. A part without
it returns all ones or all zeros, every such board then derives the same
default MAC address, and ``IDENTITY`` bit 4 reports it.

Layout
------

.. list-table::
   :header-rows: 1

   * - Region
     - Addresses
     - Contents
   * - primary
     - 0x000000 to 0x3FFFFF
     - primary image, written by the updater
   * - golden
     - 0x400000 to 0x7FFFFF
     - golden image, written only at production
   * - unused
     - 0x800000 to 0xFFCFFF
     - erased
   * - identity
     - 0xFFD000 to 0xFFDFFF
     - board MAC and IPv4 address, written over control
   * - boot count
     - 0xFFE000 to 0xFFEFFF
     - one bit cleared per boot
   * - top sector
     - 0xFFF000 to 0xFFFFFF
     - jump to the golden image in the last page (0xFFFF00)

An uncompressed LFE5U-85F image is 13,294 frames of 142 bytes with a CRC and a
dummy byte each, 1.93 MB, plus up to 0.47 MB of EBR initialization data for
208 blocks. The 4 MiB regions hold it with room to spare. Every image, update
files included, is built with boot address 0 (``ecppack --bootaddr 0``), so
a reboot after an update loads the new primary image from address 0.

The jump in the last page is a short configuration stream: 16 dummy bytes,
the preamble 0xFFFFBDB3, 4 dummy bytes, ``LSC_PROG_CNTRL0`` (0x22) with a zero
control word, the jump command 0x7E with three zero bytes, the read opcode 0x03
and the 24-bit target address, then 18 dummy bytes. The command stream format
is described in the ECP5 and ECP5-5G sysCONFIG Usage Guide, and the command
codes and byte layout used here follow the Project Trellis documentation
"Bitstream format", sections "Basic Structure" and "Control Commands". The
section of the sysCONFIG guide that defines the jump was not available when
this chapter was written, so the layout must be confirmed on a board.

Identity
--------

The identity sector holds one record at 0xFFD000, whose layout is given in
the interface chapter. After every clk_ctrl reset the updater first polls the
flash status, then reads the unique ID and the 20 bytes of the record, and
only then reads the boot count. The record is taken when its magic, version
and CRC-32 are correct and its MAC address is neither a group address nor
zero. Otherwise the board uses the default addresses derived from the unique
ID (interface chapter). Either set is written to ``BOARD_MAC_HI``,
``BOARD_MAC_LO`` and ``BOARD_IP`` once, about 15 µs after the reset, and
``IDENTITY`` tells which was taken. A clk_ctrl reset leaves the addresses in
use until then, because a reset in the middle of an erase delays the read
until the erase has ended, by up to 2 s, while the data streams go on. After
the device has been configured they read 0 until the first load, and no data
stream runs before it.

The host stores a new identity by erasing the sector at 0xFFD000, filling the
page buffer with the record followed by 0xFF and programming the page at
0xFFD000, then confirms it with a verify page command. The new addresses take
effect at the next reboot or clk_ctrl reset. A store cut short by a reset or a
power failure leaves a blank or partly programmed record, which fails its
check, so the board starts with its default addresses and the store can be
repeated. Image updates erase blocks below
the golden base only, so the record survives every update. A full-chip
programming of a packed image erases it, because the packer fills the sector
with 0xFF, and the board then falls back to its default addresses.

Updater
-------

Commands are written to ``FLASH_CMD`` with the address in ``FLASH_ADDR``
(register chapter). ``FLASH_STATUS`` bit 0 is set while a command runs and
bit 1 when it has finished. A new command clears the done, refused and
mismatch bits.

.. list-table:: Updater commands
   :header-rows: 1

   * - Code
     - Command
     - Flash range
   * - 1
     - erase sector
     - the 4 KiB sector holding ``FLASH_ADDR``
   * - 2
     - erase block
     - the 64 KiB block holding ``FLASH_ADDR``
   * - 3
     - program page
     - 256 bytes from the page buffer to the page at ``FLASH_ADDR``, which
       must be page aligned
   * - 4
     - read page
     - the page holding ``FLASH_ADDR`` into the page buffer
   * - 5
     - verify page
     - compare the page holding ``FLASH_ADDR`` with the page buffer, bit 3 set
       on any difference

Erase and program are preceded by write enable and followed by a status poll
until the busy bit clears. A poll that lasts 2^28 cycles (5.4 s) ends the
command with ``FLASH_STATUS`` bit 4.

An update is done page by page: erase the blocks of the primary region that
the new image needs, then for each page fill the page buffer, program it and
verify it. A final page shorter than 256 bytes is padded with 0xFF. A control
packet holds at most 32 operations, so one page takes two packets of page
buffer writes and one with the program command.

Guard
-----

Erase and program commands are checked in hardware before any flash
transaction starts. A command is refused when the first address of its range
(the sector, block or page start) is not below 0x400000 and is not a sector
erase or page program inside the identity sector, when ``FLASH_ADDR``
bits 31:24 are not 0, when a program address is not page aligned, when the
command code is not 1 to 5, and when the updater is busy. Because the golden
base is a multiple of 64 KiB, a range that starts below it also ends below it.
A command refused by the guard or by its code sets ``FLASH_STATUS`` bits 1
and 2, increments ``FLASH_REFUSED`` and sends nothing to the flash, whatever
the software requested. A command refused because the updater is busy sets
bit 2, increments ``FLASH_REFUSED`` and leaves the running command alone.
The golden region, the boot count sector and the top sector are therefore never erased or programmed by a register command. A block erase is
refused everywhere above the golden base, because the block of the identity
sector also holds the boot count sector and the top sector. Reads and
verifies are allowed anywhere. The address checks apply to erase and program
only, and a read or verify uses bits 23:0 of ``FLASH_ADDR``.

The boot count sector is written only by the updater's own start-up sequence
(control chapter), at a fixed address. That sequence starts with a status poll,
so a clk_ctrl reset during an erase is followed by a correct boot count.

Reboot
------

A reboot requested through ``CONTROL`` bit 0 asserts ``reboot_n``, which the
board wires to PROGRAMN, after the reply to the requesting packet has been
sent and while the updater is idle. A reboot in the middle of an erase would
let the configuration engine read a busy flash.

Packing and checking
--------------------

``scripts/pack_flash.py`` writes the 16 MiB image from two bitstreams, for example::

   pack_flash.py --primary primary.bit --golden golden.bit --output flash.bin

The golden base defaults to 0x400000 and must match the updater's
``GOLDEN_BASE``. The packer refuses images that do not fit their regions and
runs the layout check on its result before writing it.

``scripts/check_flash_layout.py flash.bin`` checks a packed image and prints
one line per finding and a final PASS or FAIL.

.. list-table:: Layout checks
   :header-rows: 1

   * - Check
     - Rule
   * - size
     - exactly 16 MiB
   * - jump
     - the last page holds the jump command and nothing after it
   * - golden base
     - the jump target is a nonzero multiple of 64 KiB below the boot count
       sector and equals the guarded base
   * - images
     - the command streams at 0 and at the golden base parse to
       ``ISC_PROGRAM_DONE`` for an LFE5U-85F without leaving their regions
   * - overlap
     - everything between the end of each image and the next region, the
       boot count sector and the top sector below the jump is 0xFF
   * - boot address
     - ``ecpunpack`` finds no nonzero ``BOOTADDR`` in either image

Compressed images are rejected by the check, because their frame lengths can
only be found by decoding them. The test in ``tests/unit/flash_layout`` builds
two bitstreams of a small design at test time, packs them, and shows the
check failing on seven bad layouts and on an image with a boot address.
