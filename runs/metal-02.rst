metal-02: revision 3 on the fewest masks
=========================================

Revision 3 was made again on the routed final revision of release 1.3, with
the gate list of ``eco/metal/gates.txt`` and the spares that ``metal-01``
chose (the stage picks them the same way). In ``metal-01`` the stage took
every wire of the 77 touched nets and routed them anew on any layer, which
re-ordered twelve masks and moved three neighbour nets. The new stage cuts
only the wires that reached moved pins and routes the missing connections in
a scratch session in which every other wire is held, then splices them into
their nets (specification, section "Masks of the change"). All trials below
ran on the working build of 029bd78 to 9397f1f with 8 threads. The plan in the
specification was written after these trials.

Trials
------

Each trial was judged by the router's rule check of the spliced layout
(``drt::check_drc`` with fixed pairs), which reads the whole block in two
seconds. The first trial was also judged by sign-off's routing check, which
found the same five faults and nothing else.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layers
     - Terminal on each kept piece
     - Rule faults after the splice
   * - 1
     - M2, M3
     - one kept wire
     - 5: three end-of-line faults at verdict bit 24's D pin against net21484
       (26 nm where 31 are needed), two least-area faults left by the cut
   * - 2
     - M2, M3
     - the whole piece
     - 5: the same three, a spacing fault to a VDD via stack, one least-area
       fault; 3,088 um of new wire against 2,274
   * - 3
     - M2, M3
     - the part nearest on one layer, the cut run to held vias, least-area
       patches
     - 3 to 4: the same three at bit 24, in some variants the VDD spacing
       fault; seeds 0 to 3 gave the same route
   * - 4
     - M2 to M4
     - as trial 3
     - 0

Verdict bit 24's flop sits on the south row at (347.9, 5.4) um. The M3
tracks above its D pin are closed to the north by a VDD via stack at
y = 5.67 um and by the held V3 landing of its old net, which reached it from
M4. On M2 and M3 the router could only come in along M2 and turn up beside the
scan enable's line end. The plan therefore takes M4 and V3 as well.

The first record attempt on trial 4's layout (fresh clone of 5b084a8) passed
27 checks and failed ``parasitics``: sign-off's extraction found four nets
(``_000099_``, ``_000100_``, ``_000101_``, ``_014954_``) with pins outside the
resistor network, because a new route ended inside a kept wire's span or lay
on it, which the extractor does not join. A union of the resistor pairs of a
SPEF written by the stock extractor (a throwaway script, not kept) found the
same four nets, and none once the splice split such wires and dropped the
doubled metal (9397f1f). The frozen check was open on M1, as the pending list
says.

The stage at 9397f1f
--------------------

``make metal-eco``, 3 min 21 s with 8 threads::

    metal before: slow max worst 20.9 ps, 0 failing ends
    metal before: fast min worst 6.9 ps, 0 failing ends
    metal before: moved pins (18) slow max worst 112.4 ps
    metal before: moved pins (18) fast min worst 27.6 ps
    metal used 32 spares for 32 gates and touched 77 nets
    metal wires cut: 213 wires and vias on M2 M3 M4 V1 V2 V3; 65 nets to route
    metal wires added: 1111 wires and vias on M2 M3 M4 V1 V2 V3 for 65 nets; 77 nets touched, every other net as routed
    metal wiring: 9 faults
    [INFO DRT-9903] check_drc: 0 violations.
    metal changed: moved pins (18) slow max worst 42.2 ps
    metal changed: moved pins (18) fast min worst 47.3 ps
    metal changed: slow max worst 20.9 ps, 0 failing ends
    metal changed: fast min worst 6.9 ps, 0 failing ends

.. list-table:: Wires cut and added by layer (stage reports 6_0_metal_cut.txt and 6_0_metal_splice.txt)
   :header-rows: 1

   * - Layer
     - Cut
     - Added (as routed)
   * - M2
     - 44, 19.7 um
     - 156, 12.2 um
   * - M3
     - 25, 19.2 um
     - 235, 1,267.3 um
   * - M4
     - 10, 20.7 um
     - 165, 939.8 um
   * - V1, V2, V3
     - 69, 51, 14
     - 101, 155, 299

The added counts are the router's; the splice then left out new metal that
lay on kept metal, and split 26 kept wires where a new route ends inside them.
One least-area patch (``spare_c11_tielo``, M2) restores a landing that the
cut left at 504 of 666 nm2. Every new V1 via lands inside a pin of its net
(101 of 101). The 9 wiring faults are dead ends, four on M2 and five on M4,
where a new wire runs past the held or kept landing that it joins. Sign-off's
routing check does not count them.

Spares left by kind after the change: AND2 276 of 303, NOR2 98 of 101, NAND2
100 of 101, OR2 201 of 202, and every spare of the other kinds.

Masks
-----

``make mask-list`` (34 s) on the GDS of the final revision and of this
revision 3::

    masks re-ordered: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
    only planned masks differ (M2,M3,M4,V1,V2,V3)
    PASS mask list: only routing layers differ

The picture ``doc/images/tdf_metal_layers.png`` (``make spare-images``) shows
the cut and added wires by layer. The target of four masks is missed, and the
pending list carries it with this record's cause.

Not checked here
----------------

Shift-mode timing and the other corners are left to sign-off. The offset-patch,
mid-span joint and patch-room weaknesses of design review cases 73 to 75 have
no case of their own.
