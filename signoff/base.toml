# ----------------------------------------------------------------------
# base.toml
# Additions for the base revision
# ----------------------------------------------------------------------

# The base revision is the reference layout and adds nothing to the
# shared configuration. Rows that only the base revision needs, such as
# an [[allow]] for its own netlist, are placed here.
