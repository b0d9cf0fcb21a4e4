# Global placement: timing of the repairs counts as sign-off will count it
# Sign-off times by the Liberty tables alone, on one late and one early reading of the routed wires,
# with no crosstalk, so the aim is the plain one. It also keeps the port delays as the interface's
# fixed budgets, where the default lets them grow with a missed period.
set_signoff_aim -plain
