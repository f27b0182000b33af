file,difference,cause
*/manifest.txt,commit and digests,"every views run records its commit, and the digests follow the files listed, which are compared one by one"
*.gds,stamps,"the stream-out writes the date of its run into the library and structure headers (BGNLIB, BGNSTR)"
work/*.log,stamps,"run times and memory of the view sessions"
otb_chip_eco_runs/*,clone path + stamps,"the gate-level runs write the absolute paths of their clone and their run times"
stop_restart/*,clone path + stamps,"the gate-level runs write the absolute paths of their clone and their run times"
reset_sweeps/*,clone path + stamps,"the gate-level runs write the absolute paths of their clone and their run times"
track_engine/track_engine.sdc,comments + values,"eef8c8a reads the period and setup uncertainty from the grade table, c4167cb gives the port budget of both grades in a comment, 5634d9f writes the grade's values in place of the table"
otb_chip*/otb_chip_func.sdc,comments + values,"eef8c8a reads the period and setup uncertainties from the grade table and writes three port bounds as the period plus a margin, 5634d9f writes the grade's values in place of the table"
work/otb_chip_timing.sdc,content,"eef8c8a: the chip's constraints read the grade table, which this working copy still sources; it is not handed over, and the Liberty views written from it are compared on their own"
