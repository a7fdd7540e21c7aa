# Clock arrivals of the top's register groups and hold buffers by group
