VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - r DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 1000 4000 ) N ;
    - rebuffer3 INVx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
    - split4 BUFx2_ASAP7_75t_R + PLACED ( 4000 4000 ) N ;
    - rebuffer5 INVx1_ASAP7_75t_R + PLACED ( 6000 4000 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( r D ) + USE SIGNAL ;
    - b ( PIN b ) ( input2 A ) + USE SIGNAL ;
    - net2 ( input2 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r CLK ) + USE SIGNAL ;
    - q ( PIN q ) ( r QN ) ( rebuffer3 A ) ( split4 A ) + USE SIGNAL ;
    - net3 ( rebuffer3 Y ) + USE SIGNAL ;
    - net4 ( split4 Y ) ( rebuffer5 A ) + USE SIGNAL ;
END NETS
END DESIGN
