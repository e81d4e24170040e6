Minimum-area patches in the hand-off
====================================

The partition's first whole sign-off run (RTL 8723bdc, flow of commit b82d4de) failed the routing check on the kit's minimum-area rule, although the detailed router had ended with no violation of its own::

    rules/Min_Area/Metal2: 8,103   rules/Min_Area/Metal3: 1,274   rules/Min_Area/Metal4: 273

The kit's DRC deck found the same short wire ends (36,885 of M2.d, 5,561 of M3.d and 1,285 of M4.d, at 0.144 um2) and nothing else. The technology LEF does give the rule (``AREA 0.144`` on Metal2), so the router knew it. The cause was the order of the final stage: ``flow/final.tcl`` ran ``extract_parasitics`` and only then wrote ``final.odb`` and ``final.def``. Extraction drops the router's patches from the wires, as the sign-off command's help on the routing check warns, so the hand-off lost every patch that the router had added to meet the rule.

The final stage now writes the database, DEF and netlists before it extracts, and the ECO stage no longer extracts at all (run record ECO stage on the sign-off parasitics). The routing check of the next partition database, from the ECO stage of commit 5cf2a05, found no minimum-area marker:

=============================  ===========================  ===========================
Check                          Before (flow b82d4de)        After (flow 5cf2a05)
=============================  ===========================  ===========================
Routing check, Min_Area        9,650 markers                none
Kit's DRC deck, M2.d to M4.d   43,731 violations            none (the deck passes)
=============================  ===========================  ===========================
