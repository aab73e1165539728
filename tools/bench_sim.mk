SIM_RUN = poppy sim --threads 4
