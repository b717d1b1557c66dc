# ROUTING OVER THE CORE SIDE
# Metal4 and Metal5 are kept free over the east 200 um of the partition, north of the SRAM band,
# for the top's wires between its south-west leg and the strip above the banks.
set reserved_routing {
    Metal4 1300.0 160.0 1500.0 782.46
    Metal5 1300.0 160.0 1500.0 782.46
}
