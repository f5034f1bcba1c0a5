metal-03: revision 3's metal stage on the final revision of release 1.6
=========================================================================

The configuration-path mends (8d63028, ae6042b) lay the final revision out
anew, so revision 3's change was made again on that layout with the stage of
release 1.5, then mended three times. Each run of the stage took about 3 to 4
minutes on six to eight threads, on a build of the final revision that every
clean build reproduces byte for byte (the routed final DEFs and netlists of
two fresh clones at ae6042b and c82775a were identical).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage at
     - Result
   * - first run (record attempt at ae6042b)
     - the stage of release 1.5
     - the router's rule check failed with 2 violations, an end-of-line and a
       corner spacing fault on M4 between ``net33819`` and ``_010982_``
   * - second
     - 1ae44fb (line ends carried past other nets' metal)
     - 0 violations; timing failed: setup at ``read_data[0]`` -94.8 ps, and
       the whole block's hold -2.5 ps at ``u_input.input_slice[1049]``
   * - third (second record attempt, stopped)
     - c82775a (a gate that drives a moved pin by that pin; the timing gate
       judges what the change moved)
     - the stage passed; sign-off's electrical check failed on the input
       slew of the nine loads of the second flag gate, 0.352 ns against 0.32
   * - trial, not kept
     - a BUFx4 spare after each flag gate in the change list
     - 0 violations, but 30 dead ends and an open on a spare cluster's tie net
       in the router's wiring check
   * - fourth
     - e27fbef (a gate that feeds other gates drawn toward the pins that
       they drive)
     - the stage passed; a partial sign-off run (``--only
       slack,electrical``, stopped after the slow corner) read the worst
       input slew 0.275 ns, at ``spare_c10_and2_1/B``

Causes and fixes:

* End of line. ``net33819`` came down from M5 through a held VIA45 at
  (59.244, 114.636) um and ran west on M4 to the moved pin. The cut took that
  wire, so the via's M4 landing became a line end 12 nm from an M4 patch of
  ``_010982_``, where the rule wants 24 nm within 40 nm. The landing is held
  in the scratch session, so the router could not mend it. The cut now reads
  each layer's end-of-line and corner rules and the other nets' metal, and
  lengthens such a line end on the freed track past that metal (one line end,
  36 nm).
* Spare of the ``ID`` bit. The OR2 took the spare nearest the mean of its
  register and the identity gate's spare, 68 um from the register, and its
  old net can only be tapped at the register, where the held branch comes
  down. A gate that drives a moved pin now takes the spare nearest that pin.
* Timing gate. The routed final revision already misses hold by 2.6 ps at
  ``input_slice[1049]`` by the stage's own extraction, where sign-off reads
  +1.1 ps (``signoff-24``), so the stage failed whatever the change did. It now
  fails on a moved pin below zero, or on an end that fails only after the
  change or by more, and lists the rest.
* Flag gates. With the verdict gates by their registers, the second flag NOR2
  stayed by its input flops and drove nine loads 60 to 90 um away. A gate
  that feeds other gates now counts the pins that they drive, which puts the
  two flag gates 14.6 and 18.2 um from the pins that they join.

The fourth run, as the stage prints it::

    metal before: slow max worst 14.7 ps, 0 failing ends
    metal before: fast min worst -2.6 ps, 1 failing ends
    metal before: moved pins (18) slow max worst 70.1 ps
    metal before: moved pins (18) fast min worst 19.6 ps
    metal used 32 spares for 32 gates and touched 79 nets
    metal wires cut: 232 wires and vias on M2 M3 M4 V1 V2 V3; 65 nets to route
    metal wires added: 1367 wires and vias on M2 M3 M4 V1 V2 V3 for 65 nets; 79 nets touched, every other net as routed
    metal wiring: 8 faults
    metal changed: moved pins (18) slow max worst 18.3 ps
    metal changed: moved pins (18) fast min worst 38.9 ps
    metal failing end before the change as well: fast min u_input.input_slice[1049]$_DFF_P_/D -2.5, -2.6 ps before

The router's rule check found 0 violations. The eight wiring faults are dead
ends where a new wire runs past a landing that it joins, as in ``metal-02``.
The spares lie 0.2 to 60.2 um from the pins that their gates join, against
4.5 to 34.7 um on the final revision of release 1.5, because the nearest
AND2 spares of the south-east clusters are taken by the lower verdict bits.
The moved pins keep 18.3 ps of setup slack at the stage's reading, against
42.2 ps in release 1.5.
