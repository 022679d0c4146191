OR4x1_ASAP7_75t_L B rise to Y rise, other inputs alone or switching together

* Corner and cell
* run.sh writes both files into the working folder from the kit: corner.sp holds
* the model include, .temp and the supply; or4x1_L.sp is the kit's extracted
* subcircuit with the transistors renamed for the OSDI BSIM-CMG model.
.include corner.sp
.include or4x1_L.sp

* Operating point
.param slew = 16.6p
.param arrive_b = 40p
.param others = 0
.param skew = 0
.param c_near = 6.75f
.param r_wire = 1
.param c_far = 0

* Input edge
* Shape of the Liberty's normalized driver waveform "PreDriver20.5": its 10-90%
* span is one slew and its 50% point lies 0.498582 slew after its start, so
* "arrive" is the 50% crossing.
.subckt edge out params: arrive=0 swing=0
v1 out 0 pwl(
+ 0 0
+ {arrive-0.498582*slew} 0
+ {arrive+(0.075000-0.498582)*slew} {0.030000*swing}
+ {arrive+(0.125000-0.498582)*slew} {0.100000*swing}
+ {arrive+(0.168750-0.498582)*slew} {0.158744*swing}
+ {arrive+(0.218750-0.498582)*slew} {0.221271*swing}
+ {arrive+(0.268750-0.498582)*slew} {0.279374*swing}
+ {arrive+(0.318750-0.498582)*slew} {0.333513*swing}
+ {arrive+(0.368750-0.498582)*slew} {0.384100*swing}
+ {arrive+(0.425000-0.498582)*slew} {0.437223*swing}
+ {arrive+(0.537500-0.498582)*slew} {0.533203*swing}
+ {arrive+(0.600000-0.498582)*slew} {0.581530*swing}
+ {arrive+(0.662500-0.498582)*slew} {0.626864*swing}
+ {arrive+(0.800000-0.498582)*slew} {0.717883*swing}
+ {arrive+(0.950000-0.498582)*slew} {0.806555*swing}
+ {arrive+(1.125000-0.498582)*slew} {0.900000*swing}
+ {arrive+(1.243750-0.498582)*slew} {0.958983*swing}
+ {arrive+(1.331250-0.498582)*slew} {swing} )
.ends

* Supply
vdd vdd 0 {supply}

* Inputs
xa a edge arrive={arrive_b+skew} swing={others*supply}
xb b edge arrive={arrive_b} swing={supply}
xc c edge arrive={arrive_b+skew} swing={others*supply}
xd d edge arrive={arrive_b+skew} swing={others*supply}

* Cell
xcell 0 vdd d c b a y OR4x1_ASAP7_75t_L

* Load
* Y is measured at the cell pin, which is the near end of the pi load.
cnear y 0 {c_near}
rwire y far {r_wire}
cfar far 0 {c_far}

.options reltol=1e-4
.tran 0.01p 250p

.control
set skewlist = ( -10e-12 -5e-12 -2e-12 0 2e-12 5e-12 10e-12 )

* Lumped, then pi load
foreach load 0 1
  if $load = 0
    alterparam c_near = 6.75e-15
    alterparam r_wire = 1
    alterparam c_far = 0
  else
    alterparam c_near = 0.64e-15
    alterparam r_wire = 520
    alterparam c_far = 6.96e-15
  end

  * B alone, then with A, C, D
  foreach others 0 1
    if $others = 0
      set skews = ( 0 )
    else
      set skews = ( $skewlist )
    end

    foreach skew $skews
      alterparam others = $others
      alterparam skew = $skew
      reset
      run

      * Thresholds
      let half = 0.5*v(vdd)[0]
      let low = 0.1*v(vdd)[0]
      let high = 0.9*v(vdd)[0]
      meas tran delay_b trig v(b) val=$&half rise=1 targ v(y) val=$&half rise=1
      meas tran slew_b trig v(b) val=$&low rise=1 targ v(b) val=$&high rise=1
      meas tran slew_y trig v(y) val=$&low rise=1 targ v(y) val=$&high rise=1
      echo RESULT $load $others $skew $&delay_b $&slew_y $&slew_b
      destroy all
    end
  end
end

quit
.endc

.end
