# SRAM accesses per interferogram, measured by make power-eclipse on the
# release 1.3 layout (run eclipse-4), full rate, counted from the first frame
# beat to the end of pixel 31 and divided by the 32 interferograms of the run
# (column "run r/i" and "run w/i" of its access table). The low rate gives the
# same counts.
macro,reads,writes
u_fft0,1216.09,1280
u_fft1,1215.91,1280
u_fft2,1216.09,1280
u_fft3,1215.91,1280
u_tw,511,0
u_ct0,256,64
u_ct1,256,64
u_cal0,64,64
u_cal1,64,64
u_pos,256,64
