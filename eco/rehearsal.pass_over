# Spares of the rehearsal that the router could not reach on the database of
# run R8, passed over by the rewiring
# spare            reason
spare_23_nor2_3    its output pin lies under the held M2 wire of spare_23_high, a short that 64 router iterations left
