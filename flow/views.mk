# Slice views from the sign-off extraction and their agreement with flat timing
