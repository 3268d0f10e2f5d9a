VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN viburnum ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2525000 2525000 ) ;
COMPONENTS 8 ;
    - u_core.g_dc\[0\].u_double_column double_column + FIXED ( 590400 1307880 ) N ;
    - u_core.g_dc\[1\].u_double_column double_column + FIXED ( 758400 1307880 ) N ;
    - u_core.g_dc\[2\].u_double_column double_column + FIXED ( 926400 1307880 ) N ;
    - u_core.g_dc\[3\].u_double_column double_column + FIXED ( 1094400 1307880 ) FN ;
    - u_core.g_dc\[4\].u_double_column double_column + FIXED ( 1262400 1307880 ) N ;
    - u_core.g_dc\[5\].u_double_column double_column + FIXED ( 1430400 1307880 ) N ;
    - u_core.g_dc\[6\].u_double_column double_column + FIXED ( 1598400 1307880 ) N ;
    - u_core.g_dc\[7\].u_double_column double_column + FIXED ( 1766400 1307880 ) N ;
END COMPONENTS
END DESIGN
