VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fragment_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 2 ;
    - enable_or OR2x2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - FS0 fakeram_256x64 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
END DESIGN
