# Metal revision 1 of ifp, which changes ID alone: nothing beyond the
# shared configuration of ifp_eco
