# Hand-off views

The LEF abstract and the Liberty timing views at SS, TT and FF are generated
files, written by `make views` (`scripts/write_view.tcl`, with the supply pins
added by `scripts/liberty_supplies.tcl`) from the final database of run
`clean_s10` (commit 0c9e239; the LEF is unchanged from `route_s9`). They are committed so that the sign-off's `rebuilt` check can
compare them with the views that each `make signoff` writes into
`build/views`. The GDS, netlist, SPEF, SDC and placement script are built
there too and are not committed. `doc/integration.rst` describes the views
and their caveats, and `runs/views_route_s9.rst` records the check of the
`route_s9` views against their database. The views of `clean_s10` were not put
through `make check-views`.
