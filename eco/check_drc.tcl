# The router's own check (drt::check_drc) on a database that restore_kept_wires (eco/procs.tcl)
# wrote, in a session of its own: in the session that ran detailed_route, check_drc reads the
# router's wires as it left them, not the database's. The database holds the kept nets without
# their non-default rule, as the route had them.
read_db $::env(ECO_DRC_DB)
drt::check_drc -output_file $::env(ECO_DRC_REPORT) -box $::env(ECO_DRC_BOX)
