# Hand-off timing views and abstract

Generated files: `make handoff` writes them with `scripts/handoff.tcl` from
the post-route repaired layout (flow variant `eco`), one corner and one mode
to each OpenROAD session, and they are copied here unchanged. Do not edit
them by hand; rebuild them with `make handoff` and copy them again after a
change of the layout.

| File | What it is |
|---|---|
| `otisco_cag_ss.lib`, `_tt`, `_ff` | timing model of mode `func` at ss (100 C, 1.60 V, maximum extraction), tt (25 C, 1.80 V, nominal) and ff (-40 C, 1.95 V, minimum) |
| `otisco_cag_shift_ss.lib`, `_tt`, `_ff` | timing model of mode `shift` at the same corners: the scan ports and the shift clock's latency |
| `otisco_cag.lef` | abstract of the block: outline, pins and obstructions |

The copies here come from the layout of release 1.0.1, commit cb4cc37. They
were copied from run rel3 (runs/release_1.0.1.rst), and run rel4, make
signoff on a clean clone of that commit (runs/signoff_rel4.rst), built the
same files byte for byte. The sign-off configuration
compares them with the ones just built (check `rebuilt`), so a layout that
changes them without a new copy here fails sign-off. The GDS, netlist and
SPEF files are built by `make handoff` but are too large to commit.
