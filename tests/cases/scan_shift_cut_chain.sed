# Stage 1_2 shifts in a constant, so chain 1 no longer follows scan_in[1]
s/\.SI(chain1_1)/.SI(low)/
