import pya

for path in macros.split(","):  # noqa: F821 (given with -rd)
    print(f"fill: running {path}", flush=True)
    pya.Macro(path).run()

layout = pya.CellView.active().layout()
layout.write(output_file)  # noqa: F821 (given with -rd)
print(f"fill: {output_file} written", flush=True)  # noqa: F821
