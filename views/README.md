# Hand-off views

The LEF abstract and the Liberty timing views at SS, TT and FF are generated
files, written by `make views` (`scripts/write_view.tcl`, with the supply pins
added by `scripts/liberty_supplies.tcl`) from the final database of run
`release_s15` (a clean checkout of 31ac499, RTL of e5b231a). They are
committed so that the sign-off's `rebuilt` check can compare them with the
views that each `make signoff` writes into `build/views`. The GDS, netlist,
SPEF, SDC and placement script are built there too and are not committed.
`doc/integration.rst` describes these views and their caveats, and
`runs/reports_release_s15.rst` records their check (`make check-views`)
against the final database of `release_s15` and its sign-off.
