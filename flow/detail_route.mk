# Detailed routing settings

# Filler and decap cells go in after detailed routing (the flow's fill step).
# Placed before it they added 7% to the router's memory, which reached 42.7 GB
# of 47 GB in the first pass of run r05.
