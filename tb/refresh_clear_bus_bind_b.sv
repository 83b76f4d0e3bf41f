// Revision B's testbench binds the REFRESH clear bus check (tb/refresh_clear_bus_check.sv) onto
// the top's ports, so that every sign-off run of the bench checks its exception's assumptions.
bind sambre_snc refresh_clear_bus_check u_refresh_clear_bus_check (.*);
