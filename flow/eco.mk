# Goldeye-BCI functional ECO on the routed top
