1a7d11e21e938986a2b99c5937fc8c3ea93bc5849efbc2e225cd15fa1c564997  6_final.odb
d7b136de4f106407d688936d9221f2b5451fa626e72419d8f8f56e52fff11d4a  5_2_scan.chains
56bbd24755676e5553580fb743eca7cf368521076968da34ae0718992293a154  beas_tg_1.0_final.odb.xz
7bb4bfb8984e65653aa38ad74fc1c9be3940959efc978bd99ecb957c24e7d541  5_2_scan.chains.xz
