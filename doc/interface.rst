Lutetium-VTU interface
======================

Lutetium-VTU is the VLAN classification and tag translation unit of a
24-port GbE and 4-port 10GbE carrier Ethernet switch. It has two identical
lookup pipelines. The ingress pipeline classifies the tags of received
frames and the egress pipeline translates them. Each pipeline accepts one
key in every ``core_clk`` cycle and returns one action exactly 11 cycles
later. The lookup tables are written and read through an AHB-Lite slave on
``hclk``, which is asynchronous to ``core_clk``.

This page gives what is seen at the ports and registers, fully enough to
verify the block from. The units, pipeline and floorplan are in the
Lutetium-VTU design plan.

Ports
-----

Every port is a scalar or a packed vector. Inputs and outputs are active
high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 125 MHz (8.0 ns); 25 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 100 MHz (10.0 ns); 25 MHz in scan shift
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB domain reset, asserted at any time, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs (``hburst``, ``hprot`` and ``hmastlock`` are not used by the block and are not ports)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``ig_key_valid``
     - in
     - 1
     - core
     - an ingress key is on the key inputs in this cycle
   * - ``ig_key_port[4:0]``
     - in
     - 5
     - core
     - switch port number
   * - ``ig_key_da[47:0]``, ``ig_key_sa[47:0]``
     - in
     - 48
     - core
     - destination and source MAC address, frame bytes 0 to 5 and 6 to 11, byte 0 in bits 47:40
   * - ``ig_key_outer[31:0]``
     - in
     - 32
     - core
     - frame bytes 12 to 15, byte 12 in bits 31:24
   * - ``ig_key_inner[31:0]``
     - in
     - 32
     - core
     - frame bytes 16 to 19, byte 16 in bits 31:24
   * - ``ig_key_etype[15:0]``
     - in
     - 16
     - core
     - frame bytes 20 and 21, byte 20 in bits 15:8
   * - ``ig_act_valid``
     - out
     - 1
     - core
     - an action is on the action outputs
   * - ``ig_act_hit``
     - out
     - 1
     - core
     - a rule matched; low for a miss
   * - ``ig_act_op[1:0]``
     - out
     - 2
     - core
     - tag operation: 0 none, 1 push, 2 pop, 3 swap
   * - ``ig_act_tpid[15:0]``
     - out
     - 16
     - core
     - TPID of a pushed or swapped tag
   * - ``ig_act_outer_tci[15:0]``, ``ig_act_inner_tci[15:0]``
     - out
     - 16
     - core
     - new outer and inner TCI
   * - ``ig_act_pcp[2:0]``
     - out
     - 3
     - core
     - remapped priority code point
   * - ``ig_act_ptr[8:0]``
     - out
     - 9
     - core
     - action pointer that was read
   * - ``eg_key_*``, ``eg_act_*``
     - 
     -
     - core
     - the egress pipeline, with the same ports as ``ig_``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chain inputs and outputs; ``scan_out`` is tied low in the RTL and
       is driven by the chains once the flow has stitched them

In functional operation ``scan_en`` and ``scan_mode`` are held low. Each
direction has 182 key inputs and 64 action outputs.

Lookup
------

The key
~~~~~~~

A key is sampled on every rising edge of ``core_clk`` at which
``*_key_valid`` is high. The key inputs are ignored when ``*_key_valid`` is
low. The normalizer first classifies the tags. A TPID register matches a
16-bit value when its enable bit is set and its value equals it.

- The outer tag is present when ``key_outer[31:16]`` matches any TPID
  register.
- The inner tag is present when the outer tag is present and
  ``key_inner[31:16]`` matches any TPID register.

The 152-bit key is then built as follows. Bit 0 is the least significant.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 4:0
     - port
     - ``key_port``
   * - 5
     - outer tag present
     -
   * - 6
     - inner tag present
     -
   * - 7
     - priority tagged
     - outer tag present and ``key_outer[11:0]`` is zero
   * - 23:8
     - outer TCI
     - ``key_outer[15:0]`` if the outer tag is present, else 0
   * - 39:24
     - inner TCI
     - ``key_inner[15:0]`` if the inner tag is present, else 0
   * - 55:40
     - Ethertype
     - ``key_outer[31:16]`` with no tag, ``key_inner[31:16]`` with one tag,
       ``key_etype`` with two
   * - 103:56
     - DA
     - ``key_da``
   * - 151:104
     - SA
     - ``key_sa``

Byte ``b`` of the key (``b`` from 0 to 18) is ``key[8b+7:8b]``. A byte
select of 19 or more reads zero.

The tree walk
~~~~~~~~~~~~~

A field selector is 11 bits: an offset ``off = sel[7:0]`` and a width
``w = sel[10:8]``, where a width of 7 acts as 6. A width of 0 gives a
field of 0. The field is
``key[off+w-1:off]``, and key bits above 151 read zero. A cut of two
selectors gives the 6-bit value ``cut = ((f0 << w1) | f1) mod 64``, where
``f0`` and ``f1`` are the fields of the first and second selector and
``w1`` the width of the second.

Nodes of both levels have one 37-bit format. A level-3 word holds the node
in its bits 36:0, and its bits 63:37 are not used by lookups.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - leaf
   * - 11:1
     - selector 0
   * - 22:12
     - selector 1
   * - 31:23
     - base (a node) or bucket (a leaf), 9 bits
   * - 35:32
     - profile
   * - 36
     - valid

The walk of one key is:

1. The root's two selectors cut the key, and the cut picks level-2 node
   ``cut``.
2. If that node is not valid, the key has no bucket. If it is a leaf, its
   bucket and profile are the key's. Otherwise the level-3 address is
   ``(base + cut) mod 512``, with the cut of the node's selectors.
3. If the level-2 node was a valid node (not a leaf), the level-3 word at
   that address is read. If it is not valid, the key has no bucket. If it
   is a leaf, its bucket and profile are the key's. Otherwise the bucket is
   ``(base + cut) mod 512``, with the cut of the word's selectors, and the
   profile is the word's.

The walk takes the same number of cycles whichever way it ends.

Rules
~~~~~

The profile names three key byte selects. The three selected bytes form
the 24-bit rule key ``{byte2, byte1, byte0}``, with the byte of select 0
in bits 7:0. A bucket holds one rule in each of the four lane tables, at
the bucket's index.

.. list-table:: Lane rule word (lane tables 0 to 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - value
   * - 47:24
     - mask
   * - 53:48
     - priority
   * - 62:54
     - action pointer
   * - 63
     - valid

A lane rule hits when the key has a bucket, the rule is valid, and
``((rule key ^ value) & mask) == 0``. A mask bit of 1 compares that bit.

A spill entry hits when it is valid and ``((key ^ value) & mask) == 0``
over all 152 bits. Spill entries are looked up for every key, whether or
not it has a bucket.

Resolution
~~~~~~~~~~

The hit with the highest priority value wins. Among equal priorities a
spill entry wins over a lane rule, a lower spill entry index over a higher
one, and a lower lane over a higher one. The action pointer is the
winner's. When nothing hits, the action pointer is the default pointer of
``CTRL`` and ``act_hit`` is low.

The action word at that pointer gives the outputs.

.. list-table:: Action word
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - op
   * - 17:2
     - TPID
   * - 33:18
     - outer TCI
   * - 49:34
     - inner TCI
   * - 52:50
     - PCP profile
   * - 63:53
     - not used

``act_pcp`` is the remapped PCP: entry ``old`` of PCP table ``profile``,
where ``old`` is bits 15:13 of the key's outer TCI (zero when untagged).

While the lookup enable of ``CTRL`` is low, every key returns
``act_valid`` high with ``act_hit`` and every other action output zero,
and the action table is not read.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

A key sampled at rising edge ``t`` of ``core_clk`` gives its action on the
outputs after edge ``t+10``, so that the neighbour samples the action at
edge ``t+11``. Counted from the cycle in which the key is on the pins to
the cycle in which its action is, the latency is 11 cycles. Every key gives
exactly one action, in order,
at one action per cycle. In a cycle with no action, ``act_valid`` and every
other action output are zero. The latency is 11 cycles in every case, also
for keys that meet a table command.

Registers and tables
--------------------

Address map
~~~~~~~~~~~

The AHB window is 64 KB. ``haddr[15]`` selects the direction (0 ingress,
1 egress), and the map below repeats in each half. Offsets are in bytes.
Every access is a 32-bit word at a word-aligned address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Entries
     - Contents
   * - 0x0000
     - ``CTRL``
     - RW
     - 1
     - bit 0 lookup enable; bits 24:16 default action pointer
   * - 0x0004
     - ``STATUS``
     - RO
     - 1
     - bit 0 core domain in reset; bit 1 command queue empty
   * - 0x0010 + 4n
     - ``TPID[n]``
     - RW
     - 4
     - bits 15:0 value; bit 16 enable
   * - 0x0020
     - ``ROOT``
     - RW
     - 1
     - bits 10:0 selector 0; bits 21:11 selector 1
   * - 0x0040 + 4n
     - ``PROFILE[n]``
     - RW
     - 16
     - bits 4:0 byte select 0; bits 9:5 byte select 1; bits 14:10 byte select 2
   * - 0x0080 + 4n
     - ``PCP[n]``
     - RW
     - 8
     - bits 3k+2:3k the new PCP for old PCP ``k`` (k from 0 to 7)
   * - 0x0200 + 8n
     - ``L2[n]``
     - RW, wide
     - 64
     - level-2 node: word 0 bits 31:0, word 1 bits 36:32
   * - 0x0400 + 64n
     - ``SPILL[n]``
     - RW, wide
     - ``SPILL_ENTRIES``
     - spill entry, 11 words, below
   * - 0x1000 + 8n
     - ``L3[n]``
     - RW, wide
     - 512
     - level-3 word: word 0 bits 31:0, word 1 bits 63:32
   * - 0x2000 + 0x1000k + 8n
     - ``LANE[k][n]``
     - RW, wide
     - 4 x 512
     - lane rule word of lane ``k`` (0 to 3), as level-3
   * - 0x6000 + 8n
     - ``ACTION[n]``
     - RW, wide
     - 512
     - action word, as level-3

Bits that a register does not name read as zero and are ignored on write.
Every other address is unmapped, as are spill entries at and above
``SPILL_ENTRIES`` and words 11 to 15 of a spill entry. ``SPILL_ENTRIES``
is 20, so the spill entries of one direction span 0x0400 to 0x08FF.

.. list-table:: Spill entry words
   :header-rows: 1

   * - Word
     - Offset
     - Contents
   * - 0 to 4
     - 0x00 to 0x10
     - value bits 32k+31:32k (word 4: bits 151:128 in its bits 23:0)
   * - 5 to 9
     - 0x14 to 0x24
     - mask, likewise
   * - 10
     - 0x28
     - bits 5:0 priority; bits 16:8 action pointer; bit 31 valid

Wide entries
~~~~~~~~~~~~

A wide entry is a level-2 node, a spill entry or a word of an SRAM table.
Its last word (word 1, or word 10 of a spill entry) is the commit word, and
the others are staged. Each direction has one staging buffer of ten
32-bit words. A write to word ``k`` of any wide entry other than its
commit word writes staging word ``k``. A write to a commit word writes the
whole entry at once, from staging words ``0`` to ``k-1`` and the commit
data. A lookup therefore never sees half an entry. The staging buffer
keeps its contents after a commit, so entries that differ only in their
commit word need one write each. A read of any word of a wide entry
returns that word of the entry as committed, and never the staging buffer.

Table commands
~~~~~~~~~~~~~~

Every access to a register of the ``core_clk`` domain (all but
``STATUS``) becomes a command that crosses into the core domain through a
queue of four. A write is posted: it completes on the bus with OKAY in its
first data-phase cycle unless the path into the core is full, in which case
wait states are inserted until there is room. Back to back from an empty
path, the sixth or seventh write can take one wait state, because the
slave sees an entry freed from the queue only after the pointer has
crossed back. While the pipelines take no commands, seven posted writes of
one direction complete at once (one in the slave's command register, four
in the queue, one in the command router and one waiting in a pipeline),
and the eighth waits. With commands of both directions and both pipelines
blocked, one more waits in the other pipeline, so eight complete. A read
inserts wait states until its data return. A write to a staged word does
not wait for a lookup slot.

A commit, a write of a narrow register and every read is carried out in a
cycle in which no key enters the pipeline of its direction. The command
takes that empty key slot and travels down the pipeline with it, reading or
writing its table at the stage where lookups read that table. Commands of
one direction are carried out one at a time and in order. A commit,
narrow write or read that has reached its pipeline takes the first cycle
without a key of its direction, and waits as long as its direction's keys
arrive in every cycle. A later command of the same direction waits behind
it in the command router, and every command behind that one waits too. A
command of the other direction that reaches the command router before
that one can pass the waiting command. The parser's 95.2 Mpps leave at
least 23% of the cycles without a key.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A lookup and a command on the same table
     - A key that entered the pipeline (was sampled on the pins) before the
       command's slot sees the old contents of every table; a key that
       entered after it sees the new contents. This holds for every table,
       spill entries included.
   * - Two commands on one entry
     - They are carried out in the order of their AHB transfers.
   * - An AHB read and a write of the same entry
     - In the order of their AHB transfers: a read after a posted write
       returns the written value.
   * - Commands of different directions
     - Each direction keeps its own order. The order between an ingress and
       an egress command is free.
   * - Staged writes against a commit waiting for a slot
     - A staged write waits until the commit ahead of it has been carried
       out, so the commit uses the staging words that were written before
       it.
   * - A commit without earlier staged writes
     - The entry takes whatever the staging buffer holds (zero after a core
       reset or an AHB reset).

AHB responses
~~~~~~~~~~~~~

The slave follows AHB-Lite. A transfer is taken when ``hsel``,
``htrans[1]`` and ``hready`` are high at a rising edge of ``hclk``. Each
transfer gets OKAY, or a two-cycle ERROR response (``hresp`` high with
``hreadyout`` low, then high) when:

- ``hsize`` is not 2 (32 bits), or ``haddr[1:0]`` is not zero;
- the address is unmapped, or a write is to ``STATUS``;
- the access is to any register other than ``STATUS`` while the core domain
  is in reset, as seen by the AHB domain;
- a read or write of a core register is waiting (``hreadyout`` low) when
  the core domain enters reset. A waiting write is then not queued.

``hrdata`` is zero except in the last cycle of a read with OKAY. IDLE and
BUSY transfers get OKAY with no wait states. With no transfer in its data
phase, ``hreadyout`` is high and ``hresp`` low. An ERROR response starts
in the first data-phase cycle, with no wait states before it. ``STATUS``
bit 1 reads 1 only when the command queue and the slave's command register
are both empty.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Registers
   * - ``core_clk``
     - 8.0 ns
     - 40 ns
     - pipelines, tables, the command side of the queues
   * - ``hclk``
     - 10.0 ns
     - 40 ns
     - AHB slave, the response side of the queues

The clocks are asynchronous to each other. Both must run during a reset
of either domain.

Each reset must stay low for at least 32 cycles of its own clock. That
covers the synchronizers of both domains, the flush of both queues and the
last command in a pipeline (11 cycles), so that no read response from
before an AHB reset outlives it. ``core_rst_n`` may fall again at any time
after it rises, and is asynchronous.
``hresetn`` may fall at any time and rises synchronously to ``hclk``, as
AHB-Lite defines. The two reset inputs must not move in opposite directions
within 2 ns of each other, because their overlap clears the queue pointers.

.. list-table:: What a reset does
   :header-rows: 1

   * - Event
     - Core domain
     - AHB domain
   * - ``core_rst_n`` low
     - ``*_act_valid`` and every action output go low at once. Keys are
       ignored. ``CTRL``, ``TPID``, ``ROOT``, ``PROFILE``, ``PCP``,
       ``L2`` and ``SPILL`` are cleared, as are the staging buffers.
       The SRAM tables keep their contents, and a word never written since
       power-up reads an undefined value. A word being written when the
       reset falls holds either its old or its new value, never a mix.
       Queued commands are discarded.
     - From the third ``hclk`` edge after ``core_rst_n`` falls, a waiting
       read or write ends with ERROR: its ERROR response starts after the
       third edge and completes at the fifth. New accesses to core
       registers get ERROR from that edge. An access with its address
       phase at the first or second ``hclk`` edge after ``core_rst_n``
       falls ends with OKAY or ERROR, and a write that ends with OKAY there
       is discarded. ``STATUS`` bit 0 reads 1 for an address phase from the
       third ``hclk`` edge after ``core_rst_n`` falls to the fourth after it
       rises. An access whose data returned before the third edge may still
       end with OKAY.
   * - ``hresetn`` low
     - Lookups go on. Commands queued or waiting for a slot are discarded.
       A command already in a pipeline is carried out, a commit with the
       staging words it was issued with, and a read's response is dropped.
       The staging buffers are then cleared. Tables keep their contents.
     - The slave is reset. A transfer in progress is abandoned.
   * - both low
     - as above
     - as above, and both queues are emptied

The first cycle after a reset:

- ``core_rst_n`` rises between rising edges ``E0`` and ``E1`` of
  ``core_clk``, away from their setup and hold windows. The first key that
  is accepted is the one sampled at edge ``E5``. Keys sampled at ``E1`` to
  ``E4`` are ignored. The AHB domain accepts core register accesses again
  with an address phase at the fifth ``hclk`` edge after ``core_rst_n``
  rises or later, and gives ERROR before it.
- ``hresetn`` is high at rising edge ``H1`` of ``hclk``. The address phase
  of a transfer is taken at ``H1``. ``STATUS`` answers with no wait state.
  A core register access with its address phase at ``H1`` to ``H8`` waits
  until edge ``H9``, where a write completes and a read is queued, so that
  the core domain has seen the end of the AHB reset before the first
  command arrives.

A read response carries an epoch bit, which every ``hresetn`` toggles. The
AHB domain drops a response whose epoch differs from its own, so that a
read from before an AHB reset never answers a read after it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.0 ns, ``hclk`` 10.0 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns, from the tester

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the ``hclk`` registers and chains 0 to 14 the ``core_clk``
registers, balanced in length. A chain shifts on the rising edge of its
clock. While ``scan_mode`` is high the reset synchronizers pass the reset
inputs straight through, and every clock gate is open while ``scan_en``
is high. The chain order is given by the netlist of the flow.
