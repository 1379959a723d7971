# The baseline of a metal-only ECO on release 2.0: the metal-only stage with no connection, which
# must change no wire. Its count of gcell edges over capacity on the incremental global routes is
# the figure that an ECO on release 2.0 may not exceed.
