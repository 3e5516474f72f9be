80f795a51678d31a3f55d8f0eb79be812d74129639221c70836ba42abfb6c0c1  7_final.odb
44835f41f7095ad91d56a671b74cc9183695918ad0d90bbb558535643bda41f1  pam.def
7138f2cf3030e9173491e875ee2743c5b7e074943d6416912e4abe755f5aa8f9  pam.v
5352641cb96651b14b045742964f37471261306702941ce9b20225f15151d30c  ../views/pam_slow.lib
96b9b57b064f4a588947e1bda3eb5d15b8fa91a500766d84e06a3d4a04e396f5  ../views/pam_fast.lib
