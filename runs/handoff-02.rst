handoff-02: hand-off constraints that load from their folder
=============================================================

Cause
-----

The hand-off targets copied the project's constraints unchanged. Line 13 of
``tdf_interfaces.sdc`` and line 15 of ``tdf_fast_interfaces.sdc`` source the
port budget procedure from the sign-off installation (``source
/opt/signoff/sdc.tcl``) and take each budget's clock and reference pin from
``at_mean_arrival``. A chip team's timer without that installation stops at
the line, and no mode loads. With it, the answer depends on the session.
OpenSTA loading the base folder of ae6042b with the hand-off netlist and
without ``::clock_tree_built`` applied all 2,574 port delays with no reference
pin, so every budget counted from the ideal clock edge. A chip session that
sets the variable gets a reference among the chip's own registers. The views
check only looked for ``create_clock`` in the constraints.

Fix
---

Commit 84425c4. ``make views``, ``eco-views`` and ``metal-views-stage`` read
the level's main mode (``tdf_func.sdc``, ``tdf_fast_func.sdc`` for the grade)
on the routed layout in OpenROAD, as sign-off reads it, with the slow and
fast corners and the flow's extracted wires (``flow/handoff_sdc.tcl``). The
references are taken from the constraints that the timer applied, and the
shared budgets file is written out with every ``set_input_delay`` and
``set_output_delay`` carrying them as words. The mode and layout files are
copied unchanged, so the split of the views table stands. The views check
fails on a constraint file that names a path outside its folder, and loads
each file that creates the clocks in OpenSTA (``sta``) with the hand-off
netlist and the slow Liberty of the cells and macros, from a copy of the
folder's constraints in which every source outside the copy is refused. A
warning, an error or a port delay without a reference pin fails it.

The base revision's resolved budgets, as written::

    set_input_delay -clock core_clk -reference_pin [get_pins {u_merge.s1_slice[684]$_DFF_P_/CLK}] -max 375 [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
    set_output_delay -clock core_clk -reference_pin [get_pins {u_merge.s1_slice[684]$_DFF_P_/CLK}] -max 335 [get_ports {verdict_valid verdict_data[*]}]
    set_input_delay -clock fabric_clk -reference_pin [get_pins {u_config_path.u_slave.g_word[3].word[22]$_DFF_P_/CLK}] -max 1100 [get_ports -filter {direction == input} {ahb_* fabric_rst_n}]

Loaded from the folder in OpenSTA, the base's ``tdf_func.sdc`` gave the same
4,255 written constraints as the layout session that resolved it, but for
the macro derates, which that session holds once for each corner.

Shift mode shares the main mode's references. In sign-off's own sessions of
this layout, ``shift`` took the same reference pins as ``func`` at each
corner. Read with the flow's Liberty of the cells, ``tdf_shift.sdc`` puts no
rising clock edge at the 11,566 registers behind clock gates (scan enable
high), and the procedure picks among the other 84, so a reference resolved in
shift from that Liberty would be one that sign-off does not use.

Runs
----

A clean build folder of 84425c4, 4 flow threads on 4 pinned cores, ran
``make handoff`` in 37 min 21 s (largest process 2.9 GB). It stopped at
revision 3's metal stage, which failed the router's rule check on the
rebuilt final revision (2 violations, 8 wiring faults). ``make
compact-eco-views`` then built the compact derivative in 21 min 10 s. Each
level's budget session took 207 to 245 s. ``make views-check`` took 2 min 3
s and ``make views-check-case`` 46 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Reference of ``core_clk``
     - Reference of ``fabric_clk``
     - Views check
   * - base
     - ``u_merge.s1_slice[684]$_DFF_P_/CLK``
     - ``u_config_path.u_slave.g_word[3].word[22]$_DFF_P_/CLK``
     - 18 of 18
   * - final revision
     - ``u_key_extractor.s6_key[343]$_DFF_P_/CLK``
     - ``u_config_path.u_slave.g_word[1].word[4]$_DFF_P_/CLK``
     - 18 of 18
   * - 1.3 GHz grade
     - ``u_shifter.s4_slice[1025]$_DFF_P_/CLK``
     - ``u_config_path.u_slave.g_word[2].word[5]$_DFF_P_/CLK``
     - 18 of 18
   * - revision 3
     - not built
     - not built
     - 0 of 1 (no folder)
   * - compact derivative
     - ``u_outer_parser.s3_strip_steps[43]$_DFF_P_/CLK``
     - ``u_config_path.u_slave.g_word[3].word[24]$_DFF_P_/CLK``
     - 18 of 18

Each folder holds four constraint files, of which only the budgets file
differs from the project's. Each mode and layout file loads with 2,574 port
delays, every one with its reference pin.

.. list-table:: Views check of the base folder
   :header-rows: 1

   * - Item
     - Constraints of ae6042b
     - Constraints of 84425c4
   * - files name nothing outside the folder
     - FAIL, ``tdf_interfaces.sdc line 13 names /opt/signoff/sdc.tcl``
     - PASS
   * - ``tdf_func.sdc``, ``tdf_shift.sdc``, ``tdf_layout.sdc`` load
     - FAIL, ``/opt/signoff/sdc.tcl lies outside the hand-off folder``
     - PASS
   * - items passed
     - 14 of 18
     - 18 of 18

The small cases pass once (17 of 17) and fail five times. The two new ones
fail with these lines::

    FAIL constraints name no file outside the folder: 3 files, 2 sources of files beside them; tdf_interfaces.sdc line 2 names /opt/signoff/sdc.tcl, outside the folder
    FAIL tdf_func.sdc does not load: Warning 363: tdf_interfaces.sdc line 2, pin 'u_merge.s1_slice[684]$_DFF_P_/CLK' not found.

Against sign-off
----------------

``signoff run signoff/tdf.toml --only sdc`` ran on an earlier base build of
the same sources, whose references came out as above, and was stopped during
its audit, so it gave no verdict. Its effective constraints show one
reference pin for each clock, mode and corner, and a different pin at each
corner. Timed with sign-off's Liberty, layout and parasitics of that run, the
hand-off pin lies within 0.9 ps of each corner's mean arrival:

.. list-table:: Reference latency less the mean at the registers, ps
   :header-rows: 1

   * - Clock, corner
     - Sign-off's pin
     - Hand-off pin
   * - ``core_clk``, SS
     - 0.00 (``u_front_parser.s5_slice[777]``)
     - -0.70
   * - ``core_clk``, FF
     - 0.00 (``u_front_parser.s5_slice[379]``)
     - -0.41
   * - ``core_clk``, TT
     - 0.00 (``u_outer_parser.s2_state[46]``)
     - -0.80
   * - ``fabric_clk``, SS
     - +0.04 (``u_config_path.u_slave.g_word[2].word[15]``)
     - -0.49
   * - ``fabric_clk``, FF
     - -0.01 (``u_config_path.u_slave.g_word[1].word[29]``)
     - +0.44
   * - ``fabric_clk``, TT
     - 0.00 (``u_config_path.u_slave.g_word[2].word[22]``)
     - -0.01

Not checked
-----------

Revision 3's folder was not built, so its constraints were not loaded; its
target was read through ``make -n`` only. The hand-off budgets do not equal
sign-off's at any one corner, since sign-off resolves them in each corner's
session and with its own extraction. The constraints were loaded in OpenSTA
alone, at the slow corner, with the block as the top. No other timer was
tried, nor a chip session with the block as an instance, in which the mode
files' ``source`` beside them and the block-relative pin names must hold.
The abstract's own constraints (``7_views.sdc``) still carry the flow's
reference from the clock tree stage; they are not handed off.
