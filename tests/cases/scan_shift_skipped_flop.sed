# Stage 0_2 takes its scan input around stage 0_1, which drops off chain 0
s/\.SI(chain0_1)/.SI(chain0_0)/
