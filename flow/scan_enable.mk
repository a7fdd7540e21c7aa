# Timing of scan_en changes at both levels
