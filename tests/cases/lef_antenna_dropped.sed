# Partition abstract with one pin's antenna area left out

# Drop the gate area of the broadcast valid input
/^  PIN bc_valid$/,/^  END bc_valid$/{
  /ANTENNAMODEL/d
  /ANTENNAGATEAREA/d
}
