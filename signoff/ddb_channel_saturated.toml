# ============================================================================
# ddb_channel_saturated.toml  Sign-off of release 1.2, the saturation ECO
# ============================================================================

include = "signoff/ddb_channel.limits.toml"
design  = "eco/design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/src/build/flow/1_synth.v"
odb   = "build/eco/layout/6_final.odb"
gds   = "build/eco/layout/6_final.gds"

# ----------------------------------------------------------------------------
# ECO against release 1.1
# ----------------------------------------------------------------------------

# Release 1.1's final database, kept but for the removed tie cells. Fill
# cells are not judged by the placement keep.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_solve._4874__18"]
reason = "the tie cells that held record bit 22 low lose their loads to the new record register and are removed"

# Release 1.2's own targets: cells added, nets rerouted, and no start cell
# resized or moved
[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ddb_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddb_channel.shift.sdc"]

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge/request"]
reason = "four-phase bridge request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge/acknowledge"]
reason = "four-phase bridge acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge/held_address", "u_bridge/held_write", "u_bridge/held_size_ok", "u_bridge/held_write_data"]
reason = "held on hclk from before the request rises until the acknowledge returns; taken on clk only at the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge/response_data", "u_bridge/response_error"]
reason = "written on clk in the access cycle before the acknowledge rises and read on hclk only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "hresetn"]
reason = "asynchronous resets, each taken through a two-stage synchronizer on every clock that it resets"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between hclk and clk flops"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite HTRANS[0] tells SEQ from NONSEQ; the bridge serves every transfer on its own, so HTRANS[1] alone decides whether one starts"

[[allow]]
what   = "unread_input"
names  = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above 23, so the bridge holds only HWDATA[23:0]"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump sites on the M9 straps, 50 um apart for each rail and staggered
# between the rails, as build/flow/reports/3_pdn.bumps.rpt lists their
# centres. Each bump is a 16 um pad that lands on the one M9 strap of its
# rail beneath it, so each site feeds the strap at five points 4 um apart
# along the pad, from 8 um below its centre to 8 um above it, kept on the
# die.
[power]
sources.VDD = [
  ["M9", 20.660, 7.000], ["M9", 20.660, 11.000], ["M9", 20.660, 15.000], ["M9", 20.660, 19.000],
  ["M9", 20.660, 23.000], ["M9", 20.660, 57.000], ["M9", 20.660, 61.000], ["M9", 20.660, 65.000],
  ["M9", 20.660, 69.000], ["M9", 20.660, 73.000], ["M9", 20.660, 107.000], ["M9", 20.660, 111.000],
  ["M9", 20.660, 115.000], ["M9", 20.660, 119.000], ["M9", 20.660, 123.000], ["M9", 70.660, 7.000],
  ["M9", 70.660, 11.000], ["M9", 70.660, 15.000], ["M9", 70.660, 19.000], ["M9", 70.660, 23.000],
  ["M9", 70.660, 57.000], ["M9", 70.660, 61.000], ["M9", 70.660, 65.000], ["M9", 70.660, 69.000],
  ["M9", 70.660, 73.000], ["M9", 70.660, 107.000], ["M9", 70.660, 111.000], ["M9", 70.660, 115.000],
  ["M9", 70.660, 119.000], ["M9", 70.660, 123.000], ["M9", 120.660, 7.000], ["M9", 120.660, 11.000],
  ["M9", 120.660, 15.000], ["M9", 120.660, 19.000], ["M9", 120.660, 23.000], ["M9", 120.660, 57.000],
  ["M9", 120.660, 61.000], ["M9", 120.660, 65.000], ["M9", 120.660, 69.000], ["M9", 120.660, 73.000],
  ["M9", 120.660, 107.000], ["M9", 120.660, 111.000], ["M9", 120.660, 115.000], ["M9", 120.660, 119.000],
  ["M9", 120.660, 123.000], ["M9", 170.660, 7.000], ["M9", 170.660, 11.000], ["M9", 170.660, 15.000],
  ["M9", 170.660, 19.000], ["M9", 170.660, 23.000], ["M9", 170.660, 57.000], ["M9", 170.660, 61.000],
  ["M9", 170.660, 65.000], ["M9", 170.660, 69.000], ["M9", 170.660, 73.000], ["M9", 170.660, 107.000],
  ["M9", 170.660, 111.000], ["M9", 170.660, 115.000], ["M9", 170.660, 119.000], ["M9", 170.660, 123.000],
]
sources.VSS = [
  ["M9", 8.160, 32.000], ["M9", 8.160, 36.000], ["M9", 8.160, 40.000], ["M9", 8.160, 44.000],
  ["M9", 8.160, 48.000], ["M9", 8.160, 82.000], ["M9", 8.160, 86.000], ["M9", 8.160, 90.000],
  ["M9", 8.160, 94.000], ["M9", 8.160, 98.000], ["M9", 8.160, 132.000], ["M9", 8.160, 136.000],
  ["M9", 8.160, 140.000], ["M9", 58.160, 32.000], ["M9", 58.160, 36.000], ["M9", 58.160, 40.000],
  ["M9", 58.160, 44.000], ["M9", 58.160, 48.000], ["M9", 58.160, 82.000], ["M9", 58.160, 86.000],
  ["M9", 58.160, 90.000], ["M9", 58.160, 94.000], ["M9", 58.160, 98.000], ["M9", 58.160, 132.000],
  ["M9", 58.160, 136.000], ["M9", 58.160, 140.000], ["M9", 108.160, 32.000], ["M9", 108.160, 36.000],
  ["M9", 108.160, 40.000], ["M9", 108.160, 44.000], ["M9", 108.160, 48.000], ["M9", 108.160, 82.000],
  ["M9", 108.160, 86.000], ["M9", 108.160, 90.000], ["M9", 108.160, 94.000], ["M9", 108.160, 98.000],
  ["M9", 108.160, 132.000], ["M9", 108.160, 136.000], ["M9", 108.160, 140.000], ["M9", 158.160, 32.000],
  ["M9", 158.160, 36.000], ["M9", 158.160, 40.000], ["M9", 158.160, 44.000], ["M9", 158.160, 48.000],
  ["M9", 158.160, 82.000], ["M9", 158.160, 86.000], ["M9", 158.160, 90.000], ["M9", 158.160, 94.000],
  ["M9", 158.160, 98.000], ["M9", 158.160, 132.000], ["M9", 158.160, 136.000], ["M9", 158.160, 140.000],
  ["M9", 208.160, 32.000], ["M9", 208.160, 36.000], ["M9", 208.160, 40.000], ["M9", 208.160, 44.000],
  ["M9", 208.160, 48.000], ["M9", 208.160, 82.000], ["M9", 208.160, 86.000], ["M9", 208.160, 90.000],
  ["M9", 208.160, 94.000], ["M9", 208.160, 98.000], ["M9", 208.160, 132.000], ["M9", 208.160, 136.000],
  ["M9", 208.160, 140.000],
]
