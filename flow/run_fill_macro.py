# Runs klayout fill macros on the layout given on the command line and writes the result.
# Run as: klayout -n sg13g2 -zz -r flow/run_fill_macro.py -rd macros=A.lym,B.lym -rd output_file=OUT.gds IN.gds
# (the kit's filler script does the same with its own macros; this one takes any list of macro files).
import pya

for path in macros.split(","):  # noqa: F821 (given with -rd)
    print(f"fill: running {path}", flush=True)
    pya.Macro(path).run()

layout = pya.CellView.active().layout()
layout.write(output_file)  # noqa: F821 (given with -rd)
print(f"fill: {output_file} written", flush=True)  # noqa: F821
