# Release 3.0's routed database at 656a086, from the build of runs BD and BE, written by sha256sum in the
# level folders of that build. make check-base holds the rebuilt database to them.
8f0c12971573b026702f0523707a9e5adc0d7ecd259efeb8f0b3c09f14b9429f  etu/10_eco.def
2e730385b7c6a051ec127550885ff2c5765d5c684d01d003e23dcf5257a0851e  etu/10_eco.v
b998bd3dd1ae6cc0e2c76c76c14756beb91073276bf88cd882a19ba581ffad98  etu_queue2/10_eco.def
412c60929c74f099fd7d78ab3eb00ba4fb0e09c6519d4e6a8f5248ebe5dc9b7f  etu_queue2/10_eco.v
