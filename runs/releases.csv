version,commit_built,release_run,tag,tag_commit,note
1.0,da153ea,release-1,v1.0,1bcf196,partition and chip
1.1,8d65064,final-1.1,v1.1,198c0ff,with the functional ECO of e85d6ef
1.2,a486462,final-1.2,v1.2,a03014d,metal-only SPI reset ECO (otb_chip_eco)
1.3,d92fb73,final-1.3,v1.3,23cac63,repeated with the lock compared in final-1.3r (84dce2c)
1.4,bfb3bdf,final-1.4,v1.4,ead8b0d,released grade byte-equal to 1.3
1.5,76b67fd,final-1.5,v1.5,f9262b0,130 MHz grade added
1.6,9ead0ef,final-1.6,v1.6,,130 MHz grade re-laid for the reset assertion; released grade byte-equal to 1.3
1.7,40323b0,final-1.7,v1.7,,product otb_chip_eco2 with the reset assertion ECO; 130 MHz grade from the RTL with both patches; released chain byte-equal to 1.3
1.8,54ea7d6,final-1.8,v1.8,,product otb_chip again from the mended RTL in both grades; ECO levels out of the build
1.9,bb75473,final-1.9,v1.9,,frame and window numbers and the lost count and PARTIAL_HITS mended; both grades laid out anew
1.10,b8901bc,final-1.10,v1.10,,end marks and t0 of triggers kept in place leave the link once their records are given; both grades laid out anew; runs in the development build folder
1.11,d4ebdfb,final-1.11,v1.11,,entries and t0 of frames and windows of triggers kept in place leave at once; both grades laid out anew; the product's runs in a clean clone and the grade's in the development build folder
1.12,e29762f,final-1.12,v1.12,,the supply ring's TopMetal2 sides 5.0 um apart (TM2.bR) and the project's TopMetal2 deck in sign-off; both grades laid out again from release 1.11's netlists; one make signoff in a clean clone
