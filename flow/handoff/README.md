# Sprayhead-MSP hand-off views

## 1. Block

The block is `msp` (top module `msp_top`), the 4x4 MIMO spatial processor, one flat level on ASAP7 with 12 fakeram
SRAM macros. It is clocked by `clk` at 943 ps in the `func` mode and by `apb_pclk` at 10 ns, and both clocks run at
10 ns in the `shift` mode. Every view in this folder was written from the routed database and GDS of one revision, or
read from the views themselves, by `make handoff`. `make` writes the same files for both revisions, except
`sram_power.txt` and `SHA256SUMS`, which need the sign-off run of the layout.

## 2. Files

The table gives each file and the tool that wrote it.

| File | Contents | Written by |
|---|---|---|
| `msp.gds` | layout, as the flow streamed it | KLayout, in the flow |
| `msp.lef` | abstract: outline, pins, obstructions on the layers in use | OpenROAD `write_abstract_lef` |
| `msp.v` | netlist, without taps, fill and decap | OpenROAD `write_verilog` |
| `msp_SS.spef`, `msp_TT.spef`, `msp_FF.spef` | parasitics of the routed wires | OpenRCX, the kit's rules |
| `msp_SS.lib`, `msp_TT.lib`, `msp_FF.lib` | timing models of the `func` mode, cell `msp_top` | OpenROAD `write_timing_model` |
| `msp_func.sdc`, `msp_shift.sdc` | constraints of each mode, as resolved on the routed block | OpenROAD `write_sdc` |
| `msp_pins.csv` | pin order: edge, order, layer, position and size of every pin | `scripts/pin_order.py` |
| `sram_power.txt` | SRAM power that sign-off used, with its sources | `scripts/sram_power.py` |
| `timing/MODE_CORNER.rpt` | worst paths and summaries of one mode at one corner | OpenSTA |
| `timing/summary.txt` | worst and total negative slack of every mode and corner | OpenSTA |
| `SHA256SUMS` | checksums of the files above | `sha256sum` |

## 3. Corners

Each corner is read with the kit's NLDM libraries of the three threshold flavours in use (LVT, RVT and SLVT, the
last from the setup repair). The fakeram macros have a typical view only, which serves at every corner.

The sequential libraries are copies of the kit's in which the gated clock arc of each clock gate (ICG) has no `when`
condition. With the condition, OpenSTA passes no rising edge through a gate whose scan enable is held at 1, and every
gated register is left untimed in the `shift` mode. The constraints, models and reports were all made with the copies.

The libraries read at each corner are listed below.

| Corner | Cell libraries | SRAM libraries |
|---|---|---|
| SS | `asap7sc7p5t_*_{L,R,SL}VT_SS_nldm` | `fakeram_256x128.lib`, `fakeram_256x64.lib` (typical) |
| TT | `asap7sc7p5t_*_{L,R,SL}VT_TT_nldm` | the same |
| FF | `asap7sc7p5t_*_{L,R,SL}VT_FF_nldm` | the same |

The ASAP7 kit has one set of OpenRCX extraction rules, with a single model and no corner variants, and sign-off
extracts with the same set at every corner. The three SPEF files therefore hold one extraction, copied under each
corner's name so that a tool can pair them by corner. They carry no RC spread between corners, which only the cell
libraries give.

## 4. Constraints

Each mode's SDC was read on the routed block with its wires annotated and the flow's two corners (SS and FF)
loaded, and written back as the tool resolved it. Port budgets count from the mean clock arrival at the registers,
so every input and output delay names the register nearest that mean as its `-reference_pin`. Times are in ps and
loads in fF.

## 5. Timing models

Each model was written in a session that held only its own corner's libraries, because with several corners loaded
the fast model takes the slow clock-to-output. The `func` SDC was read without `set_driving_cell`, since the model
would otherwise count the driving cell into every arc, the clock port's included (about 25 ps). The top level gives
the real drivers. Port delays, loads and derates are left to the top level, as `write_timing_model` sets them aside.

## 6. Pin order

Signal pins are listed by edge (N, E, S, W). Each edge is numbered from its lower or left end, so north and south
run from west to east and east and west from south to north. Width is measured along the edge and length into the
die. The supply pins are the M9 straps over the block, listed as `area` from west to east, with width across the
strap. Positions are the pin centres in um from the die origin.

## 7. Timing reports

The reports were made by OpenSTA from `msp.v`, the corner's SPEF and the mode's SDC, as a top level reads them. A
report is only written when every driver of a loaded net has parasitics from the SPEF. Sign-off times the layout in
its own sessions, so its figures remain the ones that count.

## 8. SRAM power

Each SRAM counts at sign-off with its typical Liberty power on the workload plus the allowance of the sign-off limits
(2.0 mW a macro), and the sum is used both in the power figure and as the instance's power in the static drop.
`sram_power.txt` lists both parts for every instance, and is only written when the sign-off run judged this database
and its figures add up as described.

