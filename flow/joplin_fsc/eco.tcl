# engineering changes on the routed database of this block
