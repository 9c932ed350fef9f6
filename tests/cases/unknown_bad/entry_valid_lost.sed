# ===========================================================================
# entry_valid_lost.sed : code errors dropped in a lane reset counted lost
# ===========================================================================
# Bad input for make bench-unknown-bad, on rtl/lane_deskew.sv. A code error
# that the deskew reads and drops while its lane is in reset also counts as
# a lost entry. No code error is dropped that way in the plain run. With
# entry_valid forced to 1 at the first two lane edges of a reset, the two
# entries written then carry an unknown kind, which makes DROPS and the
# record's events-lost bit unknown. Forced to 0, nothing is written.
s/^\(        buffer_lost\[lane\] <= \)read_enable\[lane\] & entry_lost\[lane\];$/\1read_enable[lane] \& (entry_lost[lane] | lane_in_reset[lane] \& (entry_kind[lane] == ENTRY_CODE_ERROR));/
