# kit update
# Every xp33 drive and the SLVT scan flops are banned. Wire capacitance scales by kit_update_scale
# of flow/settings.tcl.
set banned_patterns {*xp33_ASAP7_75t_L *xp33_ASAP7_75t_R *xp33_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# replacements
# A banned type without an entry here goes to the allowed cell of its own function and width. Each entry
# lists the cells that take its place, in the banned cell's flavor, with their pins on the banned cell's
# pins or on new nets (n1). The last cell drives the output Y. Where a function comes only in wider
# sizes, a gate one or two sites wider with inputs tied together costs less area, for example NOR2 as
# AOI21 with A1 and A2 joined.
set eco_remaps {
  NOR2      {{AOI21xp5 {A1 A A2 A B B Y Y}}}
  NOR3      {{AOI211xp5 {A1 A A2 A B B C C Y Y}}}
  NAND3     {{OAI211xp5 {A1 A A2 A B B C C Y Y}}}
  O2A1O1I   {{AOI221xp5 {A1 A1 A2 B B1 A2 B2 B C C Y Y}}}
  AOI31     {{AOI322xp5 {A1 A1 A2 A2 A3 A3 B1 B B2 B C1 B C2 B Y Y}}}
  OAI31     {{OR3x1 {A A1 B A2 C A3 Y n1}} {NAND2xp5 {A n1 B B Y Y}}}
  A2O1A1I   {{AOI322xp5 {A1 A1 A2 A2 A3 C B1 B B2 C C1 B C2 C Y Y}}}
  AOI222    {{AOI322xp5 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y Y}}}
  AOI311    {{AOI322xp5 {A1 A1 A2 A2 A3 A3 B1 B B2 B C1 C C2 C Y Y}}}
  AOI321    {{AOI322xp5 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C C2 C Y Y}}}
  AOI32     {{AOI322xp5 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 B1 C2 B2 Y Y}}}
  AOI33     {{AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n1}} {INVxp67 {A n1 Y Y}}}
  AOI331    {{AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1 Y n1}} {INVxp67 {A n1 Y Y}}}
  AOI332    {{AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n1}} {INVxp67 {A n1 Y Y}}}
  OAI32     {{OR3x1 {A A1 B A2 C A3 Y n1}} {OAI21xp5 {A1 B1 A2 B2 B n1 Y Y}}}
  OAI33     {{OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n1}} {INVxp67 {A n1 Y Y}}}
  OAI311    {{OR2x2 {A A1 B A2 Y n1}} {OAI211xp5 {A1 n1 A2 A3 B B1 C C1 Y Y}}}
  OAI321    {{OR2x2 {A A1 B A2 Y n1}} {OAI221xp5 {A1 n1 A2 A3 B1 B1 B2 B2 C C Y Y}}}
  OAI322    {{OR3x1 {A A1 B A2 C A3 Y n1}} {OAI221xp5 {A1 B1 A2 B2 B1 C1 B2 C2 C n1 Y Y}}}
  OAI331    {{OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 Y n1}} {INVxp67 {A n1 Y Y}}}
  OAI332    {{OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n1}} {INVxp67 {A n1 Y Y}}}
  AOI333    {{AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n1}} {INVxp67 {A n1 Y Y}}}
  OAI333    {{OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n1}} {INVxp67 {A n1 Y Y}}}
  OAI222    {{OR2x2 {A C1 B C2 Y n1}} {OAI221xp5 {A1 A1 A2 A2 B1 B1 B2 B2 C n1 Y Y}}}
}

# repair
# Setup is repaired to 25 ps, as in the flow. At 5 ps the ECO on the new frozen design kept 10.9 ps on the
# router's extraction, against 19.0 in ECO 05, and left most ends under the hold rule's setup floor.
# Hold is read on the clock checks' parasitics, as in the flow, and repaired to 7 ps, for at least release 1.1's
# 5.9 ps in sign-off.
set eco_setup_margin 25
set eco_hold_margin 7
set eco_recover_percent 50
