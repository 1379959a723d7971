# The baseline of a metal-only ECO on the release: the metal-only stage with no connection, which
# must change no wire. Its count of gcell edges over capacity on the incremental global routes is
# the figure that a metal-only ECO may not exceed.
