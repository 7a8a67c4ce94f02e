import argparse
from pathlib import Path

import klayout.db as kdb

# Hand-written faults for the hand-off's own checks, each with the reason
# that the check must give:
#   gds  the block's GDS has one Metal2 shape more than the copy in the top
#   lef  the abstract has one of the two VDD taps that the database has
#   antenna  the abstract's output b has lost its diffusion area
#   ir   the result table gives another worst drop than the voltages
METAL2 = (10, 0)
TOPMETAL2 = "TopMetal2"


def write_gds(out):
    block = kdb.Layout()
    block.dbu = 0.001
    cell = block.create_cell("blk")
    layer = block.layer(*METAL2)
    cell.shapes(layer).insert(kdb.DBox(1, 1, 9, 2))
    cell.shapes(layer).insert(kdb.DBox(1, 5, 9, 6))
    block.write(str(out / "blk.gds"))

    # the top's copy of the block lacks the second shape
    top = kdb.Layout()
    top.dbu = 0.001
    top_cell = top.create_cell("top")
    copy = top.create_cell("blk")
    copy.shapes(top.layer(*METAL2)).insert(kdb.DBox(1, 1, 9, 2))
    for x in (10, 30):
        top_cell.insert(kdb.DCellInstArray(copy.cell_index(), kdb.DTrans(kdb.DVector(x, 10))))
    top.write(str(out / "top.gds"))
    (out / "top.facts").write_text("design top\ndie 0 0 50 30\nports 0\n"
                                   "block u_blk0 blk R0 10 10 20 20\nblock u_blk1 blk R0 30 10 40 20\n")


def write_lef(out):
    (out / "top.lef").write_text(f"""VERSION 5.8 ;
MACRO top
  CLASS BLOCK ;
  SIZE 50 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER {TOPMETAL2} ;
        RECT 5 0 10 3 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT 0 0 50 30 ;
  END
END top
END LIBRARY
""")
    (out / "lef.facts").write_text(f"design top\ndie 0 0 50 30\nports 1\n"
                                   f"supply VDD {TOPMETAL2} 5 0 10 3\nsupply VDD {TOPMETAL2} 30 0 35 3\n")
    (out / "lef.antenna").write_text("# pin direction gate_area_um2 diffusion_area_um2 diodes\n")


def write_antenna(out):
    (out / "antenna.lef").write_text(f"""VERSION 5.8 ;
MACRO top
  CLASS BLOCK ;
  SIZE 50 BY 30 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 20 0 20.2 0.72 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 22 0 22.2 0.72 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER {TOPMETAL2} ;
        RECT 5 0 10 3 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT 0 0 50 30 ;
  END
END top
END LIBRARY
""")
    (out / "antenna.facts").write_text(f"design top\ndie 0 0 50 30\nports 3\nsupply VDD {TOPMETAL2} 5 0 10 3\n")
    (out / "antenna.antenna").write_text("# pin direction gate_area_um2 diffusion_area_um2 diodes\n"
                                         "a INPUT 0.180700 0.000000 0\nb OUTPUT 0.000000 0.708600 0\n")


def write_ir(out):
    grid = out / "grid"
    results = out / "results"
    grid.mkdir(exist_ok=True)
    results.mkdir(exist_ok=True)
    (grid / "top_shift_top_VDD.vsrc").write_text("7.5,1.5,3.0,1.200\n")
    (grid / "top_shift_top_VDD.voltage.csv").write_text(
        "Instance,Terminal,Layer,X location,Y location,Voltage\n"
        "u_a,VDD,Metal1,12.0,12.0,1.198\nu_b,VDD,Metal1,32.0,12.0,1.199\n")
    (results / "top_shift_top.csv").write_text("level,instance,load,rail,power_mw,drop_mv\n"
                                               "top,top,shift,VDD,1.0,5.0\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_gds(out)
    write_lef(out)
    write_antenna(out)
    write_ir(out)


if __name__ == "__main__":
    main()
