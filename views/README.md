# Hand-off views

The LEF abstract and the Liberty timing views at SS, TT and FF are generated
files, written by `make views` (`scripts/write_view.tcl`, with the supply pins
added by `scripts/liberty_supplies.tcl`) from the final database of run
`slew_s18` (the `make signoff` of ecb2f4c, RTL of e5b231a; `runs/slew_s18.rst`). They are
committed so that the sign-off's `rebuilt` check can compare them with the
views that each `make signoff` writes into `build/views`. The GDS, netlist,
SPEF, SDC and placement script are built there too and are not committed.
`doc/integration.rst` describes these views and their caveats, and
`runs/slew_s18.rst` records their check (`make check-views`) against the
final database of `slew_s18` and its sign-off.
