VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arcus_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 271944 185760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4956 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 4956 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 91260 183330 FS DO 244 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - rb0 fakeram_256x128 + FIXED ( 2160 99600 ) FN ;
    - rb1 fakeram_256x128 + FIXED ( 28890 99600 ) N ;
    - rb2 fakeram_256x128 + FIXED ( 45630 99600 ) FN ;
    - rb3 fakeram_256x128 + FIXED ( 72360 99600 ) N ;
    - w0 fakeram7_256x256 + FIXED ( 106704 99600 ) FN ;
    - w1 fakeram7_256x256 + FIXED ( 154980 99600 ) S ;
    - w2 fakeram7_256x256 + FIXED ( 188244 99600 ) FN ;
    - w3 fakeram7_256x256 + FIXED ( 236520 99600 ) N ;
    - table fakeram7_256x32 + FIXED ( 261414 55440 ) N ;
    - store0 fakeram7_128x64 + FIXED ( 253044 31680 ) N ;
    - store1 fakeram7_128x64 + FIXED ( 253044 7872 ) N ;
END COMPONENTS
END DESIGN
