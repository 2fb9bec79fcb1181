VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
- leaf0 BUFx4_ASAP7_75t_R + PLACED ( 8000 5130 ) N ;
- leaf1 BUFx4_ASAP7_75t_R + PLACED ( 32000 5130 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2700 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 2700 ) N ;
- flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2700 ) N ;
- flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 2700 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M7 ( -40 -200 ) ( 40 0 ) + PLACED ( 20036 20000 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M7 ( 20036 19900 ) ( * 10400 ) VIA67
    NEW M6 ( 20036 10400 ) VIA56
    NEW M5 ( 20036 10400 ) VIA45
    NEW M4 ( 20036 10400 ) VIA34
    NEW M3 ( 20036 10400 ) VIA23
    NEW M2 ( 20036 10400 ) ( * 10440 ) VIA12 ;
- root_out ( root Y ) ( leaf0 A ) ( leaf1 A ) + USE CLOCK
  + ROUTED M2 ( 20200 10494 ) VIA23
    NEW M3 ( 20200 10494 ) VIA34
    NEW M4 ( 20200 10494 ) VIA45
    NEW M5 ( 20200 10494 ) VIA56
    NEW M6 ( 20200 10494 ) ( 32036 * )
    NEW M4 ( 20200 10494 ) ( 8036 * )
    NEW M4 ( 8036 10494 ) VIA45
    NEW M5 ( 8036 10494 ) VIA56
    NEW M6 ( 8036 10494 ) VIA67
    NEW M6 ( 32036 10494 ) VIA67
    NEW M7 ( 8036 10494 ) ( * 5300 ) VIA67
    NEW M7 ( 32036 10494 ) ( * 5300 ) VIA67
    NEW M6 ( 8036 5300 ) VIA56
    NEW M5 ( 8036 5300 ) VIA45
    NEW M4 ( 8036 5300 ) VIA34
    NEW M3 ( 8036 5300 ) VIA23
    NEW M2 ( 8036 5300 ) VIA12
    NEW M6 ( 32036 5300 ) VIA56
    NEW M5 ( 32036 5300 ) VIA45
    NEW M4 ( 32036 5300 ) VIA34
    NEW M3 ( 32036 5300 ) VIA23
    NEW M2 ( 32036 5300 ) VIA12
    NEW M2 ( 20200 10494 ) VIA12 ;
- leaf0_out ( leaf0 Y ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK
  + ROUTED M2 ( 8200 5364 ) VIA12
    NEW M2 ( 8200 5364 ) VIA23
    NEW M3 ( 8200 5364 ) ( * 2880 )
    NEW M2 ( 6090 2880 ) ( 10090 * )
    NEW M2 ( 8200 2880 ) VIA23
    NEW M2 ( 6090 2880 ) VIA12
    NEW M2 ( 10090 2880 ) VIA12 ;
- leaf1_out ( leaf1 Y ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK
  + ROUTED M2 ( 32200 5364 ) VIA12
    NEW M2 ( 32200 5364 ) VIA23
    NEW M3 ( 32200 5364 ) ( * 2880 )
    NEW M2 ( 30090 2880 ) ( 34090 * )
    NEW M2 ( 32200 2880 ) VIA23
    NEW M2 ( 30090 2880 ) VIA12
    NEW M2 ( 34090 2880 ) VIA12 ;
END NETS
END DESIGN
