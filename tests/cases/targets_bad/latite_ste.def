VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN latite_ste ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 265032 210060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4868 BY 1 STEP 54 0 ;
ROW ROW_769 asap7sc7p5t 1080 208710 FS DO 4868 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
- u_halo_store.g_bank\[0\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
- u_halo_store.g_bank\[0\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 20880 2160 ) N ;
- u_halo_store.g_bank\[0\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 39600 2160 ) FN ;
- u_halo_store.g_bank\[1\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 46160 ) FN ;
- u_halo_store.g_bank\[1\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 20880 46160 ) N ;
- u_halo_store.g_bank\[1\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 39600 46160 ) FN ;
- u_halo_store.g_bank\[2\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 120000 ) FN ;
- u_halo_store.g_bank\[2\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 20880 120000 ) N ;
- u_halo_store.g_bank\[2\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 39600 120000 ) FN ;
- u_halo_store.g_bank\[3\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 164000 ) FN ;
- u_halo_store.g_bank\[3\].g_macro\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 20880 164000 ) N ;
- u_halo_store.g_bank\[3\].g_macro\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 39600 164000 ) FN ;
- u_tile0 ste_tile + FIXED ( 60000 165000 ) N ;
- u_tile1 ste_tile + FIXED ( 110000 165000 ) N ;
- u_tile2 ste_tile + FIXED ( 160000 165000 ) N ;
- u_tile3 ste_tile + FIXED ( 220000 165000 ) N ;
- u_tile4 ste_tile + FIXED ( 220000 5000 ) S ;
- u_tile5 ste_tile + FIXED ( 160000 5000 ) S ;
- u_tile6 ste_tile + FIXED ( 110000 5000 ) S ;
- u_tile7 ste_tile + FIXED ( 60000 5000 ) S ;
- u_sequencer.step DFFHQNx1_ASAP7_75t_SL + PLACED ( 120000 100170 ) N ;
- u_out_merge.valid BUFx2_ASAP7_75t_SL + PLACED ( 200000 100170 ) N ;
- u_fetch.ready INVx1_ASAP7_75t_SL + PLACED ( 30000 100170 ) N ;
- u_regs.ctrl SDFHx1_ASAP7_75t_R + PLACED ( 90000 100170 ) N ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 100000 100170 ) N ;
END COMPONENTS
END DESIGN
