# The spare-cell rehearsal on ifp: nothing beyond the shared configuration
# of ifp_eco
