# ===========================================================================
# queue_term.sed : events-lost bit blind to queue drops
# ===========================================================================
s/assign loss = |{buffer_lost, queue_drop};/assign loss = |{buffer_lost};/
