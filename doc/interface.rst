Kava-TDF interface
==================

Kava-TDF takes the first 128 bytes of each packet of one 400GbE port, with a
64-bit descriptor, strips up to three tunnel layers, builds a key from the
inner L2 to L4 headers, tests the key against the rules of one of 256 profiles
and returns a 64-bit verdict. This document states what is seen at the ports
and through the configuration registers. It is complete enough to build a
checking model from. The implementation is described in the specification.

Ports
-----

Every output is driven directly by a register. The header and verdict ports
are timed to ``core_clk``, the AHB-Lite port to ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - 1
     - in
     - none
     - core reset, active low, asynchronous at the pin
   * - ``fabric_clk``
     - 1
     - in
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 1
     - in
     - ``fabric_clk``
     - AHB-Lite bus reset, active low, asserted and released synchronously
   * - ``hdr_data``
     - 1024
     - in
     - ``core_clk``
     - header bytes 0 to 127, byte *k* on bits 8k+7 to 8k
   * - ``hdr_desc``
     - 64
     - in
     - ``core_clk``
     - descriptor
   * - ``hdr_valid``
     - 1
     - in
     - ``core_clk``
     - slice offered
   * - ``hdr_ready``
     - 1
     - out
     - ``core_clk``
     - slice taken at the next rising edge if ``hdr_valid`` is high
   * - ``verdict_valid``
     - 1
     - out
     - ``core_clk``
     - high for one cycle per verdict
   * - ``verdict_data``
     - 64
     - out
     - ``core_clk``
     - verdict, valid while ``verdict_valid`` is high
   * - ``ahb_hsel`` ... ``ahb_hready``
     - 64
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs (``haddr`` is 16 bits)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 34
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - 2
     - in
     - both
     - scan shift enable, scan test mode
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - both
     - scan chains 0 to 14 on ``core_clk``, chain 15 on ``fabric_clk``

``scan_en`` and ``scan_mode`` are held low in functional operation. The AHB-Lite
inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and not
used.

Header port
-----------

A slice is transferred at a rising edge of ``core_clk`` at which both
``hdr_valid`` and ``hdr_ready`` are high. ``hdr_ready`` does not depend on
``hdr_valid``. The port takes at most one slice every two cycles, which is
600 Mpps at 1.2 GHz, so ``hdr_ready`` is low in the cycle after every slice
taken. It is also low while the core is in reset and while the FIFO and the
input register are full. ``hdr_valid`` may fall, and the slice may change,
before the slice is taken.

Fields are in network byte order: a field of *n* bytes at offset *o* is the
value of bytes *o* to *o+n-1*, with byte *o* most significant. Bit 7 of a byte is
its most significant bit.

.. list-table:: Descriptor (``hdr_desc``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag, returned in the verdict
   * - 23:16
     - profile number
   * - 31:24
     - valid length in bytes; values above 128 count as 128
   * - 63:32
     - metadata, copied into key word 23

Bytes at or beyond the valid length are read as zero by every rule below.

Verdict port
------------

``verdict_valid`` is high for exactly one cycle for each slice taken, except for
slices dropped by a core reset. Verdicts leave in completion order, which is
not the order of arrival: a slice with fewer passes can overtake one with
more. The neighbor matches them by tag. The port has no ready signal and at most
one verdict leaves in a cycle.

.. list-table:: Verdict (``verdict_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag
   * - 23:16
     - profile number
   * - 31:24
     - term hits, bit *t* for term *t* (revision 3: 0 when bit 50 or 51 is set)
   * - 39:32
     - action of the first term that hits, or 0 when none hits (revision 3: 0
       when bit 50 or 51 is set)
   * - 47:40
     - bytes stripped, over all layers
   * - 49:48
     - layer count, the number of tunnel layers stripped (0 to 3)
   * - 50
     - too deep: the front was still a supported tunnel after the third layer
   * - 51
     - truncated: a header that was parsed did not end within the valid length
   * - 54:52
     - type of the first layer stripped
   * - 57:55
     - type of the second layer stripped
   * - 60:58
     - type of the third layer stripped
   * - 61
     - an IPv4 header was recognized in the final front (status bit 8)
   * - 62
     - an IPv6 header was recognized in the final front (status bit 9)
   * - 63
     - at least one term hits (revision 3: 0 when bit 50 or 51 is set)

In revision 3 a verdict whose too-deep or truncated flag is set reports no
term hit, because its key was built from a front that the parse could not
finish. Only bits 31:24, 39:32 and 63 differ from the final revision, and only
in such verdicts. The counters count as before, and the latency is unchanged.

Layer types are 0 (none), 1 (VXLAN), 2 (GRE), 3 (MPLS) and 4 (GTP-U).

Header parsing
--------------

The slice is parsed as a sequence of passes. Each pass parses the *front*, the
headers at byte 0 of what remains of the slice, and strips the front's tunnel
layer if it has one. The first front of every slice is Ethernet. A front is one
of three kinds: Ethernet, IPv4 or IPv6. A front that is not a supported tunnel
ends the parse, and the key is built from it.

The parse of a front gives the headers below, in order, each at the offset
where the previous one ends. *V* is the remaining valid length: the valid
length less the bytes stripped so far.

Ethernet
  Destination address (bytes 0 to 5), source address (6 to 11) and type (12
  to 13). A type of 0x8100 or 0x88A8 is a VLAN tag: its 12-bit VLAN ID is the
  low 12 bits of the next 2 bytes, and the type that follows it is read next.
  At most two tags are taken, so a third tag is an unknown type (key word 5
  then holds 0x8100 or 0x88A8). The L2 length is 14 plus 4 for each tag. The final type selects the next header: 0x0800
  IPv4, 0x86DD IPv6, 0x8847 or 0x8848 an MPLS label stack. Any other type ends
  the parse at L2.

IPv4
  Recognized when the version is 4 and the IHL is 5 to 15. The header is IHL x 4
  bytes. The protocol (byte 9) selects the L4 header. A fragment (MF flag set
  or fragment offset not 0) has no L4 header. An IPv4 header that is not
  recognized ends the parse at L2, or with nothing for an IPv4 front.

IPv6
  Recognized when the version is 6. The header is 40 bytes and the next header
  (byte 6) selects the L4 header. Extension headers are not parsed: a next
  header other than those below has no L4 header.

L4
  UDP (17), 8 bytes, and TCP (6), 20 bytes whatever its data offset. GRE (47)
  counts as an L4 header only when it is a supported tunnel. Other protocols
  have no L4 header.

The supported tunnel layers are these. A layer whose fields break any of the
rules given is not a tunnel, and ends the parse.

.. list-table::
   :header-rows: 1

   * - Type
     - Found by
     - Header
     - Next front
     - Tunnel ID
   * - VXLAN (1)
     - UDP destination port 4789
     - 8 bytes after the UDP header; flags byte bit 3 (the I flag) set
     - Ethernet
     - VNI, bytes 4 to 6 of the header
   * - GRE (2)
     - IP protocol 47
     - 4 bytes, plus 4 each for the C, K and S flags (bits 15, 13 and 12 of
       the first 2 bytes); the R flag (bit 14) and the version (bits 2 to 0)
       must be 0
     - by protocol type: 0x6558 Ethernet, 0x0800 IPv4, 0x86DD IPv6; any other
       type is not a tunnel
     - the key word if K is set, else 0
   * - MPLS (3)
     - Ethernet type 0x8847 or 0x8848
     - 1 to 4 labels of 4 bytes, up to the first with the bottom-of-stack bit
       (bit 8 of the entry) set; a stack without it in 4 labels is not a tunnel
     - by the first nibble after the stack: 4 IPv4, 6 IPv6, any other Ethernet
     - the 20-bit label of the bottom entry
   * - GTP-U (4)
     - UDP destination port 2152
     - 8 bytes after the UDP header: version (bits 7 to 5 of byte 0) 1, PT
       (bit 4) 1, message type (byte 1) 0xFF. If any of E, S or PN (bits 2, 1,
       0) is set, 4 more bytes follow, whose last byte is the next extension
       type. While E is set and that type is not 0, an extension header
       follows: its first byte *n* (1 or more) gives its length as 4n bytes,
       and its last byte is the next type. More than two extension headers
       are not a tunnel
     - by the first nibble after the header: 4 IPv4, 6 IPv6; any other is not
       a tunnel
     - TEID, bytes 4 to 7 of the header

The strip amount of a tunnel is the offset at which its header ends, measured
from the front. It is always even. A strip amount above 126 is not a tunnel.

The *required length* of a front is where the deepest header that the parse
recognized ends: the strip amount for a tunnel, else the end of the L4 header,
else the end of the L3 header, else the L2 length (0 for an IP front that is not
recognized). When the required length exceeds *V*, the parse is truncated: the
truncated flag is set, nothing is stripped, and the parse ends with this front.
Because bytes beyond *V* read as zero, the parse only uses the fields that it
can see. A header that is recognized but cut by *V* keeps its fields, with the
missing bytes read as zero. A tunnel header that lies wholly beyond *V* reads as
zeros, fails its own rules and is not a tunnel, so the parse is not truncated
by it.

Passes
------

A pass strips the front's tunnel layer, adds its strip amount to the bytes
stripped, counts a layer, and makes the next front current. The new front is
then parsed at once:

* if it is not a tunnel, or is truncated, this pass is the last;
* if it is a tunnel and fewer than three layers are stripped, the slice makes
  another pass;
* if it is a tunnel and three layers are stripped, this pass is the last and the
  too-deep flag is set.

A truncated fourth front gives the truncated flag and not the too-deep flag.
The key of a slice that is too deep is built from the fourth front, unstripped,
and key word 21 keeps the third layer's tunnel ID.

A front that is not a tunnel on the first pass is parsed once and not stripped,
so an untunneled slice takes one pass, and a slice with *n* tunnel layers takes
*n* passes for *n* from 1 to 3. A slice with four or more layers takes three
passes and is too deep.

Key
---

The key has 24 words of 32 bits, built from the final front. Every header
field of 32 bits or less has its own word, zero-extended, so that a range test
on it needs no mask. The MAC and IPv6 addresses span several words and the
status word packs several fields, so a range test on one of them compares the
whole word. A field of a header that the parse did not recognize reads as 0,
so a range that includes 0 also passes slices without that header. A lane on
the front kind in the status word tells them apart.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Ethernet destination address bits 47 to 16
   * - 1
     - Ethernet destination address bits 15 to 0
   * - 2
     - Ethernet source address bits 47 to 16
   * - 3
     - Ethernet source address bits 15 to 0
   * - 4
     - VLAN ID of the first tag (0 with no tag)
   * - 5
     - Ethernet type after the tags
   * - 6
     - IPv4 protocol or IPv6 next header
   * - 7 to 10
     - IP source address: IPv4 in word 7 with words 8 to 10 zero, IPv6 bits
       127 to 96 in word 7 down to bits 31 to 0 in word 10
   * - 11 to 14
     - IP destination address, laid out as the source
   * - 15
     - L4 source port (UDP or TCP)
   * - 16
     - L4 destination port (UDP or TCP)
   * - 17
     - IPv4 type of service, or IPv6 traffic class (bits 11 to 4 of bytes 0
       and 1)
   * - 18
     - IPv4 total length or IPv6 payload length
   * - 19
     - IPv4 time to live or IPv6 hop limit
   * - 20
     - TCP flags (byte 13 of the TCP header)
   * - 21
     - tunnel ID of the last layer stripped (0 with none)
   * - 22
     - status, below
   * - 23
     - descriptor metadata

.. list-table:: Status word (key word 22)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - layer count
   * - 2
     - too deep
   * - 3
     - truncated
   * - 5:4
     - front kind: 0 Ethernet, 1 IPv4, 2 IPv6
   * - 6
     - one or more VLAN tags
   * - 7
     - two VLAN tags
   * - 8
     - IPv4 header recognized
   * - 9
     - IPv6 header recognized
   * - 10
     - IPv4 fragment
   * - 11
     - TCP header
   * - 12
     - UDP header
   * - 15:13
     - type of the last layer stripped
   * - 31:16
     - 0

For an IP front, words 0 to 5 and status bits 6 and 7 are 0.

Predicate lanes and filter terms
--------------------------------

Each profile has 14 predicate lanes and 8 filter terms. Lane *l* selects key
word *s* (values 24 to 31 read a word of 0) and compares it with its 32-bit
value *v* under its 32-bit mask *m*.

.. list-table:: Lane operators
   :header-rows: 1

   * - Code
     - Operator
     - Lane result
   * - 0
     - off
     - 0
   * - 1
     - masked equal
     - ((word xor v) and m) = 0
   * - 2
     - masked not equal
     - ((word xor v) and m) /= 0
   * - 3
     - range
     - base revision: 0. Final revision: v <= word and word <= m

The range test compares unsigned and includes both bounds, with the value *v*
as the lower bound and the mask *m* as the upper bound. Equal bounds test one
value, 0 to 0xFFFFFFFF passes every word, and a lower bound above the upper
bound gives 0 for every word. The base revision reads code 3 as off, so software
written for the base revision that never writes code 3 sees the same verdicts
on both revisions, and a profile that uses code 3 on the base revision never
hits through that lane. Software tells the revisions apart by the revision
field of ``ID``.

A term is a 32-bit word with an enable (bit 31), a lane mask (bits 27 to 8, bit
8 + *l* for lane *l*, room for 20 lanes) and an action (bits 7 to 0). Bits 30 to 28 are ignored.
Term *t* hits when it is enabled and every lane in its lane mask has the result
1. A mask bit for a lane that the block does not have makes the term never
hit. An enabled term with an empty lane mask always hits, which makes a default
rule. The verdict carries all eight hits and the action of the lowest-numbered
term that hits.

Configuration memory
--------------------

The configuration is held in rows of 128 bits, one row per profile in each
configuration memory. Memory *m* occupies addresses ``m * 0x1000`` to
``m * 0x1000 + 0xFFF``. Row *p* starts at ``m * 0x1000 + p * 16``, and word *w*
of a row (bits 32w+31 to 32w) at offset ``4w`` from it.

.. list-table::
   :header-rows: 1

   * - Memory *m*
     - Contents of row *p*
   * - 0 to 6
     - lanes 2m and 2m+1: bits 31:0 value and 63:32 mask of lane 2m, bits
       95:64 value and 127:96 mask of lane 2m+1
   * - 10
     - lane control: bits 8l+4 to 8l select the key word of lane *l*, bits
       8l+6 to 8l+5 its operator, bit 8l+7 is ignored; bits 127 to 112 are
       ignored
   * - 12
     - terms 0 to 3, term *t* in word *t*
   * - 13
     - terms 4 to 7, term *t* in word *t - 4*

Memory *m* from 0 to 9 exists when 2m is less than the lane count. Memory 11
exists above 16 lanes and holds lanes 16 to 19 at bits 8(l - 16) + 7 to
8(l - 16). Memories 7, 8, 9, 11 and 14 therefore do not exist at 14 lanes, and
a write of one of their words or a read of one gets an ERROR response. The contents of the configuration
memory are undefined after power-up and are kept through either reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0xF000
     - ``ID``
     - read
     - 0x5444 in bits 31:16, the lane count in bits 15:8 and the revision in
       bits 7:0 (1 for the base revision, 2 for the revision with range
       predicates, 3 for revision 3)
   * - 0xF004
     - ``COMMIT``
     - read, write
     - write: commit the staged row. Read: staging status, below
   * - 0xF010
     - ``ACCEPTED``
     - read
     - slices taken at the header port
   * - 0xF014
     - ``VERDICTS``
     - read
     - verdicts sent
   * - 0xF018
     - ``RECIRCULATED``
     - read
     - passes that were followed by another pass
   * - 0xF01C
     - ``TOO_DEEP``
     - read
     - verdicts with the too-deep flag
   * - 0xF020
     - ``TRUNCATED``
     - read
     - verdicts with the truncated flag

The counters are 32 bits, wrap, and are cleared by the core reset. A read
returns the value that the core holds while it serves the read. A write to a
read-only register, and any access to another address from 0xF000 to 0xFFFF,
gets an ERROR response.

.. list-table:: ``COMMIT`` read value
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - words of the staged row written, bit *w* for word *w*
   * - 11:4
     - staged row
   * - 15:12
     - staged memory
   * - 31:16
     - 0

Writing a row
-------------

A write to a word of a configuration memory is staged, not stored. The staging
register holds one row address and four words, each with a written flag. A
write to a word of the staged row sets the word and its flag. A write to a word
of another row clears all flags, takes the new row address and stages the
word. The order of the words is free, so wrapping and incrementing bursts and
descending writes all work, and a word written twice keeps its last value.

A write of any value to ``COMMIT`` stores the staged row into the memory when
all four flags are set, and clears the flags. A read of ``COMMIT`` right after
a staging write includes that write. After either reset ``COMMIT`` reads 0. It completes with OKAY once the
row is written, so every slice taken after it completes uses the new row. When
any flag is clear, the write to ``COMMIT`` gets an ERROR response, stores
nothing and clears the flags. The slave decides on a write to ``COMMIT`` in its
data phase, so every such write has at least one wait state, and its ERROR
response takes three cycles. Either reset clears the flags.

A slice reads the lane memories and the term memories at different cycles of
its last pass. A slice taken before the ``COMMIT`` write completes, whose
verdict leaves after the write starts, may use the old or the new contents of
each memory's row.

A read of a configuration memory word returns the stored word, not the staged
one. Reads complete once the memory has been read, which is after the verdict
pipeline leaves it a free cycle (see Access times).

AHB-Lite responses
------------------

The slave follows AMBA AHB-Lite. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY response. ERROR takes two cycles, the first with
``ahb_hreadyout`` low.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - ``ahb_hsize`` other than 2 (32 bits), or ``ahb_haddr[1:0]`` not 0
     - ERROR, nothing done
   * - a reserved memory or register address
     - ERROR, nothing done
   * - any transfer, a read of ``COMMIT`` included, while the core is in reset
       (see Resets)
     - ERROR, nothing done
   * - write to a configuration memory word
     - OKAY with no wait state; the word is staged
   * - read of a configuration memory word or a register other than
       ``COMMIT``
     - OKAY after wait states, with the data
   * - write to ``COMMIT`` with all four words staged
     - OKAY after wait states, once the row is stored
   * - write to ``COMMIT`` with a word not staged
     - ERROR, staging cleared
   * - read of ``COMMIT``
     - OKAY with no wait state

Access times
------------

A transfer that needs the core (reads, and writes to ``COMMIT``) crosses to the
core clock and back through two-stage synchronizers. With the core idle it
takes about 6 ``fabric_clk`` cycles. The core performs a memory access in a
cycle in which the verdict pipeline does not read that memory. When it has
waited 4 core cycles without one, it stops new slices from entering the
pipeline until the access is done, which bounds the wait to about 20 core
cycles, because every pass in flight leaves the loop within 10 cycles.

The value, mask and term memories are read only by last passes, so their
accesses find a free cycle within a few cycles even under saturating traffic.
On the final revision every pass reads the lane control memory (memory 10), so
under saturating traffic an access to it waits for that stop. Its reads
then take 10.6 ``fabric_clk`` cycles on average and at most 13, against 7.7
for the other memories, counted as wait states plus one, and each costs about
2 to 3 slices of the header port's rate. Control and term memory reads in
turn, back to back, hold the block at about 565 Mpps.

Resets
------

``core_rst_n`` may be asserted and released at any time. Both edges are
synchronized to ``core_clk`` before use. It must stay low across at least two
rising edges of a running ``core_clk``. At power-up ``hdr_ready`` is low from
the third rising edge with ``core_rst_n`` low, and ``verdict_valid`` from the
fourth.

A core reset alone:

* drops every slice in the block, in the input register, the FIFO and the
  pipeline, without a verdict;
* drives ``hdr_ready`` low from the cycle before the logic is cleared until the
  reset has ended, so no slice is taken into logic being cleared;
* clears the counters, and keeps the configuration memory;
* makes the AHB-Lite slave answer every transfer with ERROR until the core is
  running again, and clears the staging register. ERROR responses begin at
  most 5 ``core_clk`` and 3 ``fabric_clk`` cycles after ``core_rst_n`` falls. A
  transfer started earlier, even after a short reset has ended, may be served.

A ``COMMIT`` in flight when the core reset arrives is answered with OKAY, and
the row is stored, or with ERROR, and the row holds either its old or its new
contents, never a mix. A read or ``COMMIT`` that waits for the core when
``core_rst_n`` falls is answered, OKAY or ERROR, within 5 ``core_clk`` and 5
``fabric_clk`` cycles of the fall.

After ``core_rst_n`` rises, ``hdr_ready`` rises within 4 cycles, and the first
slice is taken normally. The AHB-Lite slave sees the core running again within
16 ``core_clk`` and 3 ``fabric_clk`` cycles. A transfer started before that gets
ERROR and does nothing, and one started after it is served normally. When the
transfer that got ERROR had already been passed to the core, a transfer after
it that needs the core is held with ``ahb_hreadyout`` low until the core has
confirmed that the refused access is finished, as after a fabric reset. No
transfer is answered with the result of a refused one.

``fabric_rst_n`` is the AHB-Lite bus reset, released on a ``fabric_clk`` edge.
A fabric reset alone:

* leaves filtering running;
* abandons the transfer in flight: a row commit or read that the core has
  already taken completes in the core in full or not at all, never in part,
  and its response is not given;
* clears the staging register.

The slave takes a transfer in the first cycle after the fabric reset ends. Until
the core has confirmed that the abandoned transfer is finished, a transfer that
needs the core is held with ``ahb_hreadyout`` low, and a staging write is taken
at once. No transfer is ever answered with the result of the abandoned one.

Latency and throughput
----------------------

Latency is counted in ``core_clk`` cycles from the edge that takes a slice to
the edge at which ``verdict_valid`` rises for it. For an idle block, with the
FIFO empty and no pass in flight, a slice of *n* passes has a latency of
5n + 5 cycles: 10 for an untunneled slice (limit 13) and 20 for three layers
(limit 25).

Returning passes have priority over new slices, so a slice that finds the
input register, the FIFO and the head queue empty while passes are still in
flight can wait for them. Each of the five loop
stages can hold a pass that returns at most twice more, so the wait is at most
10 cycles and the latency at most 5n + 15, with no configuration access
waiting.

Under saturating traffic of two passes per slice the block sends 600 Mpps at
1.2 GHz (limit 595). Mixed traffic that averages two passes in a repeating
pattern keeps that rate; random mixes lose slots and reach about 570 Mpps, as
the specification derives.
