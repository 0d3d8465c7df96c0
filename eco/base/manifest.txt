Release 1.0 layout as handed over, the start of the release 1.1 ECO

beas_tg_1.0_final.odb.xz   build/beas_tg/6_final.odb of run 15: `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit dc783d6 at 8 threads, compressed with `xz -9`
5_2_scan.chains.xz         build/beas_tg/5_2_scan.chains of the same run, written by flow/scan_stitch.tcl, compressed with `xz -9`
sha256sums                 sha256 of both files as built and of both archives; make checks the unpacked files against it
