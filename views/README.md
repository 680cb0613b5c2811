# Hand-off views

The LEF abstract and the Liberty timing views at SS, TT and FF are generated
files, written by `make views` (`scripts/write_view.tcl`, with the supply pins
added by `scripts/liberty_supplies.tcl`) from the final database of run
`release_s14` (a clean checkout of 5c06aa1 through the ECO stage, continued
at 0d0d0f1 from the register flavour stage `make fix`; RTL of dc04f27), made
as release 1.1's release run. They are committed so that the sign-off's
`rebuilt` check can compare them with the views that each `make signoff`
writes into `build/views`. The GDS, netlist, SPEF, SDC and placement script
are built there too and are not committed. `doc/integration.rst` describes
the views and their caveats from release 1.0's views (run `release_s11`,
whose views equalled those of `clean_s10`), and
`runs/reports_release_s11.rst` records their check against that database.
The views of `release_s14` were not put through `make check-views`, and the
integration notes' figures are still release 1.0's.
