#!/usr/bin/env python3
"""Write small hand-off folders for the views check: one that must pass, and five that must fail (a fast timing
view that carries the slow view's delays, an abstract larger than the die, a folder without parasitics, port budgets
that source the helper from outside the folder, and a reference pin that the netlist lacks)."""
import os
import shutil
import sys

import klayout.db as db

DEF = """VERSION 5.8 ;
DESIGN tdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL ;
    - verdict_valid + NET verdict_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
END DESIGN
"""

LEF = """VERSION 5.8 ;
MACRO tdf
  CLASS BLOCK ;
  SIZE {width} BY 5.000 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END core_clk
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END fabric_clk
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END hdr_valid
  PIN verdict_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END verdict_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END tdf
END LIBRARY
"""

LIBERTY = """/* a small timing view for the views check's cases */
library (tdf) {{
  time_unit : "1ps";
  nom_voltage : {voltage};
  lu_table_template(template_1) {{
    variable_1 : input_net_transition;
    index_1("0,20");
  }}
  cell ("tdf") {{
    pin("core_clk") {{
      direction : input;
      clock : true;
    }}
    pin("fabric_clk") {{
      direction : input;
      clock : true;
    }}
    pin("hdr_valid") {{
      direction : input;
      timing() {{
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {{
          values("{setup}");
        }}
      }}
    }}
    pin("verdict_valid") {{
      direction : output;
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          values("{rise}");
        }}
        cell_fall(template_1) {{
          values("{fall}");
        }}
      }}
    }}
  }}
}}
"""

VERILOG = """module tdf (core_clk, fabric_clk, hdr_valid, verdict_valid);
  input core_clk;
  input fabric_clk;
  input hdr_valid;
  output verdict_valid;
  DFFHQNx1_ASAP7_75t_L verdict_reg (.CLK(core_clk), .D(hdr_valid), .QN(verdict_valid));
endmodule
"""

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "tdf"
*T_UNIT 1 PS
*D_NET hdr_valid 0.1
*END
"""

MODE = """create_clock -name core_clk -period {period} [get_ports core_clk]
create_clock -name fabric_clk -period {fabric_period} [get_ports fabric_clk]

source [file join [file dirname [info script]] tdf_interfaces.sdc]
"""

BUDGETS = """# port budgets
set_input_delay -clock core_clk -reference_pin [get_pins {{{pin}}}] -max 375 [get_ports hdr_valid]
set_input_delay -clock core_clk -reference_pin [get_pins {{{pin}}}] -min 0 [get_ports hdr_valid]
set_output_delay -clock core_clk -reference_pin [get_pins {{{pin}}}] -max 335 [get_ports verdict_valid]
set_output_delay -clock core_clk -reference_pin [get_pins {{{pin}}}] -min 0 [get_ports verdict_valid]
"""

HELPER_BUDGETS = """# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 375 [get_ports hdr_valid]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_valid]
set_output_delay {*}$core_outside -max 335 [get_ports verdict_valid]
set_output_delay {*}$core_outside -min 0 [get_ports verdict_valid]
"""


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def folder(root, name, width="10.000", fast=("0.77", "5, 7", "60, 70", "65, 75"), spef=True,
           budgets=BUDGETS.format(pin="verdict_reg/CLK")):
    path = os.path.join(root, name)
    os.makedirs(path)
    write(os.path.join(path, "tdf.lef"), LEF.format(width=width))
    write(os.path.join(path, "tdf_slow.lib"),
          LIBERTY.format(voltage="0.63", setup="9, 12", rise="100, 120", fall="110, 130"))
    voltage, setup, rise, fall = fast
    write(os.path.join(path, "tdf_fast.lib"), LIBERTY.format(voltage=voltage, setup=setup, rise=rise, fall=fall))
    write(os.path.join(path, "tdf.v"), VERILOG)
    if spef:
        write(os.path.join(path, "tdf.spef"), SPEF)
    write(os.path.join(path, "tdf_func.sdc"), MODE.format(period=833, fabric_period=2500))
    write(os.path.join(path, "tdf_shift.sdc"), MODE.format(period=10000, fabric_period=10000))
    write(os.path.join(path, "tdf_interfaces.sdc"), budgets)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tdf")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 10000, 5000))
    layout.write(os.path.join(path, "tdf.gds"))


def main():
    root = sys.argv[1]
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    write(os.path.join(root, "tdf.def"), DEF)
    folder(root, "good")
    folder(root, "slow_as_fast", fast=("0.63", "9, 12", "100, 120", "110, 130"))
    folder(root, "abstract_too_wide", width="10.540")
    folder(root, "no_parasitics", spef=False)
    folder(root, "outside_helper", budgets=HELPER_BUDGETS)
    folder(root, "missing_pin", budgets=BUDGETS.format(pin="u_merge.s1_slice[684]$_DFF_P_/CLK"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
