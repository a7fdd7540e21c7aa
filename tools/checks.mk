# Goldeye-BCI simulator options of the added checks
# They stand apart from tools.mk, whose contents the base stages' input sums include.

# Build and simulate on two threads
SIMULATE_TWO_THREADS := --threads 2 --build-threads 2
